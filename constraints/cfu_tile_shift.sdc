# Slot tile, scan shift mode

# Core clock at the tester rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the chains in shift, which also opens every clock gate through its test enable
set_case_analysis 1 [get_ports scan_enable]

# Port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Load each level network output with its top net, as in functional mode
set_load 60 [get_ports {n0_out* n1_out* n2_out* n3_out*}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chain ends from the tester pins
set_input_delay {*}$outside -max 4500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Every other port at the top's shift budget
set other_inputs [get_ports {rst_n slot_id* fold_enable* grp_* slot_imm* slot_branch slot_trap flush restore_* n0_in* n1_in* n2_in* n3_in*}]
set_input_delay {*}$outside -max 4000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set other_outputs [get_ports {n0_out* n1_out* n2_out* n3_out* out_*}]
set_output_delay {*}$outside -max 4000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
