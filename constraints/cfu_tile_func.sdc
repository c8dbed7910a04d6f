# Slot tile, functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Load each level network output with its top net, one trunk of up to 250 um and eight tile pins,
# about 60 fF, so that the tile sizes a strong driver at every n*_out pin
set_load 60 [get_ports {n0_out* n1_out* n2_out* n3_out*}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Group, recovery copy, flush, fold enables and reset from the top's registers, each captured by
# the tile's input register next to its pin
set registered_inputs [get_ports {grp_* slot_imm* slot_branch slot_trap restore_* flush fold_enable* rst_n}]
set_input_delay {*}$outside -max 700 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

# Level networks from the other tiles
set network_inputs [get_ports {n0_in* n1_in* n2_in* n3_in*}]
set_input_delay {*}$outside -max 350 $network_inputs
set_input_delay {*}$outside -min 0 $network_inputs

# Slot number from tie cells, with room for the tie cell and its wire
set_input_delay {*}$outside -max 100 [get_ports slot_id*]
set_input_delay {*}$outside -min 0 [get_ports slot_id*]

# Scan enable and chain inputs, left free so that shift paths get hold repair
set scan_inputs [get_ports {scan_enable scan_in*}]
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# Level network lanes to the other tiles
set network_outputs [get_ports {n0_out* n1_out* n2_out* n3_out*}]
set_output_delay {*}$outside -max 850 $network_outputs
set_output_delay {*}$outside -min 0 $network_outputs

# Slot outcome to the east output register
set slot_outputs [get_ports {out_*}]
set_output_delay {*}$outside -max 850 $slot_outputs
set_output_delay {*}$outside -min 0 $slot_outputs

# Chain outputs
set_output_delay {*}$outside -max 850 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
