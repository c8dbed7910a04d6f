# Kanyemba-CFU top level
include = ["signoff/kanyemba_cfu.limits.toml", "signoff/kanyemba_cfu_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/kanyemba_cfu/1_synth.v"
odb = "build/kanyemba_cfu/6_final.odb"
gds = "build/kanyemba_cfu/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kanyemba_cfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kanyemba_cfu_shift.sdc"]

# Hardened slot tile
[[macro]]
name = "cfu_tile"
# The abstract the top is built with: the tile's own pins, with its obstructions held 0.1 um clear of every pin
lef = "build/kanyemba_cfu/cfu_tile_top.lef"
gds = "build/cfu_tile/6_final.gds"
lib = { slow = "build/cfu_tile/views/cfu_tile_SS.lib", typical = "build/cfu_tile/views/cfu_tile_TT.lib", fast = "build/cfu_tile/views/cfu_tile_FF.lib" }
model = ["rtl/cfu_clock_gate.v", "rtl/cfu_known_table.v", "rtl/cfu_level_stage.v", "rtl/cfu_lookup.v", "rtl/cfu_pick_select.v", "rtl/cfu_prefix_adder.v", "rtl/cfu_rename_alu.v", "rtl/cfu_tile.v", "rtl/cfu_writer_map.v"]

# Scan added in the flow
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Power workload
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Crossings (architecture plan, Top-level functions: register port; Clocks, test and gating)
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request", "u_csr_port.acknowledge"]
reason = "the register port's four-phase handshake: the request crosses into clk and the acknowledge back into cfg_clk, each through a cfu_sync two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset_distribution.u_port_cfg_reset_sync.stage_first", "u_reset_distribution.u_port_core_reset_sync.stage_first"]
reason = "the register-port reset is asynchronous at the pin and reaches its registers only through cfu_reset_sync chains"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_distribution.u_core_reset_sync.stage_first"]
reason = "the core reset is asynchronous at the pin and reaches its registers only through a cfu_reset_sync chain"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.held_wdata", "u_csr_port.held_addr", "u_csr_port.held_write"]
reason = "the access is held stable in cfg_clk registers while the request is high, and the core side acts on it only after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.read_data"]
to = ["u_csr_port.csr_rdata"]
reason = "read data is loaded on the clk edge at which the acknowledge rises and holds until the next access, which starts only after the acknowledge has fallen; csr_rdata takes it through the clock gate u_rdata_gate, whose enable rdata_load follows from the acknowledge synchronizer's output acknowledge_seen, so it loads two or more cfg_clk edges after the acknowledge rises"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
reason = "scan inputs are static in functional mode, where scan_enable keeps every chain out of the data path; the shift SDC times them against their chain's clock"
