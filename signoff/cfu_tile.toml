# Kanyemba-CFU slot tile
include = ["signoff/cfu_tile.limits.toml", "signoff/cfu_tile_power.toml"]
design = "designs/cfu_tile.json"

[files]
synth = "build/cfu_tile/1_synth.v"
odb = "build/cfu_tile/6_final.odb"
gds = "build/cfu_tile/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cfu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfu_tile_shift.sdc"]

# Port budgets from the top's pipeline, derived in the specification, section Slot tile budgets

[[timing.port]]
name = "grp_*"
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = "slot_id*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "slot_imm*"
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = "slot_branch"
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = "slot_trap"
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = "n*_in*"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "restore_*"
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = "flush"
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = "fold_enable*"
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = "scan_enable"
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = "n*_out*"
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan added in the flow
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Power workload of the top's bench
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
