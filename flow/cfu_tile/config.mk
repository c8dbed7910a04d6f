# Slot tile synthesis settings

export DESIGN_NAME = cfu_tile
export DESIGN_NICKNAME = cfu_tile
export PLATFORM = asap7

# Sources and constraints
TILE_RTL ?= $(shell $(PYTHON_EXE) scripts/tile_rtl_files.py cfu_tile rtl)
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE = constraints/cfu_tile_func.sdc

# Map for 600 ps, since ABC takes every input at the clock edge and the tile's inputs arrive up to
# 350 ps into the 1000 ps cycle
export ABC_CLOCK_PERIOD_IN_PS = 600

# Map at the slow corner. LVT gives the flops and the clock cells. RVT stays loaded for the port
# drivers that the constraints name, and the make rules keep it out of mapping.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# Keep adders out of the stock full-adder map, which is slow at this period
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Depth studies set the forwarding depth here; the hardened tile keeps its default
export VERILOG_TOP_PARAMS = $(TILE_PARAMS)
