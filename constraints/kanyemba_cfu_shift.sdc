# Kanyemba-CFU top, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks at the tester rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold every chain in shift and the reset synchronizers bypassed, as the tester drives them during shift
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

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

# Tester ports on the core clock
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {map_* rob_* rst_n}]
set core_outputs [get_ports dsp_*]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Core clock scan chains
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 18} {incr bit} {
    lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_edge -max 4000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 4000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# Tester ports on the register-port clock
set port_edge [at_mean_arrival cfg_clk]
set port_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata* cfg_rst_n scan_in[18]}]
set port_outputs [get_ports {csr_ack csr_rdata* scan_out[18]}]
set_input_delay {*}$port_edge -max 4000 $port_inputs
set_input_delay {*}$port_edge -min 0 $port_inputs
set_output_delay {*}$port_edge -max 4000 $port_outputs
set_output_delay {*}$port_edge -min 0 $port_outputs

# Register-port crossing
# Shift keeps each chain inside one clock, so the handshake paths between the clocks carry no test data; bound them to one shift period and drop hold
set_max_delay -ignore_clock_latency 10000 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
