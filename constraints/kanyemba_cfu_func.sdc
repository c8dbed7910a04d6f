# Kanyemba-CFU top, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Register-port clock
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan shift and the reset bypass off, since the functional mode has no tester behind these pins
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Slew limit of the standard cells, set on the whole design so that it also holds at the tile's pins, whose timing
# view has none (the view's setup at an input is a single value, whatever the slew)
set_max_transition 320 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Map stage, west edge
set core_edge [at_mean_arrival clk]
set map_ports [get_ports map_*]
set_input_delay {*}$core_edge -max 400 $map_ports
set_input_delay {*}$core_edge -min 0 $map_ports

# Dispatch, east edge
set dispatch_ports [get_ports dsp_*]
set_output_delay {*}$core_edge -max 450 $dispatch_ports
set_output_delay {*}$core_edge -min 0 $dispatch_ports

# Reorder buffer, south edge
set retire_ports [get_ports rob_*]
set_input_delay {*}$core_edge -max 550 $retire_ports
set_input_delay {*}$core_edge -min 0 $retire_ports

# Register port, south edge
set port_edge [at_mean_arrival cfg_clk]
set register_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$port_edge -max 2000 $register_inputs
set_input_delay {*}$port_edge -min 0 $register_inputs
set_output_delay {*}$port_edge -max 2000 $register_outputs
set_output_delay {*}$port_edge -min 0 $register_outputs

# Scan ports on the core clock chains
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 18} {incr bit} {
    lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
# No tester drives the scan ports in functional mode, so they take no share of the cycle and the bound below
# is left to the wires
set_input_delay {*}$core_edge 0 $core_scan_inputs
set_output_delay {*}$core_edge 0 $core_scan_outputs

# Scan ports on the register-port chain
set port_scan_input [get_ports {scan_in[18]}]
set port_scan_output [get_ports {scan_out[18]}]
set_input_delay {*}$port_edge -max 2000 $port_scan_input
set_input_delay {*}$port_edge -min 0 $port_scan_input
set_output_delay {*}$port_edge -max 2000 $port_scan_output
set_output_delay {*}$port_edge -min 0 $port_scan_output

# The scan ports are static in functional mode, where scan_enable keeps every chain out of the data path, so bound their wires to one period of their chain's clock and drop hold
set_max_delay -ignore_clock_latency 1000 -from $core_scan_inputs
set_max_delay -ignore_clock_latency 1000 -to $core_scan_outputs
set_max_delay -ignore_clock_latency 5000 -from $port_scan_input
set_max_delay -ignore_clock_latency 5000 -to $port_scan_output
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# Asynchronous resets, each on its own domain's clock
set reset_ports [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$port_edge 0 [get_ports cfg_rst_n]

# The resets reach only the first stage of their synchronizers, so bound the wire to one core period and drop the hold check
set_max_delay -ignore_clock_latency 1000 -from $reset_ports
set_false_path -hold -from $reset_ports

# Register-port crossing
# The request and acknowledge cross through two-flop synchronizers and the address and data are held by the handshake, so bound each way to one core period and drop hold
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
