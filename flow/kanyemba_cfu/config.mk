# Kanyemba-CFU top synthesis

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = kanyemba_cfu
export DESIGN_NICKNAME = kanyemba_cfu
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/kanyemba_cfu_func.sdc

# Slot tile as a black box
export SYNTH_BLACKBOXES = cfu_tile
TILE_LEF ?= $(PROJECT_ROOT)/build/cfu_tile/cfu_tile.lef
export ADDITIONAL_LEFS = $(TILE_LEF)
TILE_LIB ?=
export ADDITIONAL_LIBS = $(TILE_LIB)

# Libraries at the slow corner, low Vt first for flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = .
