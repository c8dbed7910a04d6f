# Kanyemba-CFU slot tile
include = "signoff/cfu_tile.limits.toml"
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

# Scan added in the flow
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Power workload of the top's bench
[power]
workload = "test=workload"
