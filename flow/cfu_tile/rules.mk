# Slot tile flow targets

TILE_BUILD ?= build/cfu_tile
TILE_THREADS ?= 4
TILE_PYTHON ?= $(or $(PYTHON_EXE),python3)
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
TILE_RTL ?= $(shell $(TILE_PYTHON) scripts/tile_rtl_files.py cfu_tile rtl)
TILE_ORFS = $(TILE_BUILD)/orfs
TILE_ENV = TILE_BUILD=$(TILE_BUILD) TILE_THREADS=$(TILE_THREADS) TILE_DIE="$(TILE_DIE)" TMPDIR=/tmp \
    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp
TILE_OPENROAD = $(TILE_ENV) openroad -exit -no_init -threads $(TILE_THREADS)
TILE_DIGEST = $(TILE_PYTHON) scripts/tile_digest.py
TILE_COMMON = flow/cfu_tile/setup.tcl flow/cfu_tile/design_setup.tcl constraints/cfu_tile_func.sdc

TILE_SYNTH_INPUTS = $(TILE_RTL) flow/cfu_tile/config.mk flow/cfu_tile/rules.mk constraints/cfu_tile_func.sdc
TILE_FLOORPLAN_INPUTS = $(TILE_BUILD)/1_synth.v $(TILE_COMMON) flow/cfu_tile/floorplan.tcl flow/cfu_tile/scan_swap.tcl \
    flow/cfu_tile/pdn.tcl flow/cfu_tile/pins.tcl scripts/tile_lef_obs.py
TILE_PLACE_INPUTS = $(TILE_BUILD)/2_floorplan.odb $(TILE_COMMON) flow/cfu_tile/place_global.tcl flow/cfu_tile/port_cells.tcl \
    flow/cfu_tile/scan_stitch.tcl flow/cfu_tile/place.tcl
TILE_VIEW_INPUTS = $(TILE_BUILD)/3_place.odb $(TILE_COMMON) flow/cfu_tile/abstract.tcl scripts/tile_lef_obs.py

.PHONY: tile-synth tile-floorplan tile-place tile-timing tile-abstract tile-image tile-signoff-early tile-force

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place: $(TILE_BUILD)/3_place.odb
tile-timing: $(TILE_BUILD)/reports/3_place_SS.txt
tile-abstract: $(TILE_BUILD)/views/cfu_tile_FF.lib
tile-image: $(TILE_BUILD)/cfu_tile_place.png

# Fingerprint each stage's inputs after building the stage before, so that a stage reruns only when
# their content changes
$(TILE_BUILD)/digest/synth.sha: tile-force
	@test -n "$(TILE_RTL)" || { echo "tile: no RTL found for cfu_tile"; exit 1; }
	@$(TILE_DIGEST) $@ $(TILE_SYNTH_INPUTS)
$(TILE_BUILD)/digest/floorplan.sha: $(TILE_BUILD)/1_synth.v tile-force
	@$(TILE_DIGEST) $@ $(TILE_FLOORPLAN_INPUTS)
$(TILE_BUILD)/digest/place.sha: $(TILE_BUILD)/2_floorplan.odb tile-force
	@$(TILE_DIGEST) $@ $(TILE_PLACE_INPUTS)
$(TILE_BUILD)/digest/views.sha: $(TILE_BUILD)/3_place.odb tile-force
	@$(TILE_DIGEST) $@ $(TILE_VIEW_INPUTS)

# Synthesize through ORFS at the slow corner, from a clean result folder
$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/digest/synth.sha
	rm -rf $(TILE_ORFS)/results/asap7/cfu_tile/base $(TILE_ORFS)/objects/asap7/cfu_tile/base
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/cfu_tile/config.mk WORK_HOME=$(TILE_ORFS) FLOW_VARIANT=base \
	    TILE_RTL="$(TILE_RTL)" DONT_USE_CELLS="$(TILE_DONT_USE)" NUM_CORES=$(TILE_THREADS) synth
	cp $(TILE_ORFS)/results/asap7/cfu_tile/base/1_2_yosys.v $@
	grep -E "cells$$|Chip area" $(TILE_ORFS)/reports/asap7/cfu_tile/base/synth_stat.txt

# Floorplan with scan flops, taps, grid and pins, and the early abstract for the top
$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/digest/floorplan.sha
	mkdir -p $(TILE_BUILD)/logs
	$(TILE_ENV) TILE_NETLIST=$(TILE_BUILD)/1_synth.v openroad -exit -no_init -threads $(TILE_THREADS) \
	    flow/cfu_tile/floorplan.tcl 2>&1 | tee $(TILE_BUILD)/logs/2_floorplan.log; exit $${PIPESTATUS[0]}

# Global placement and chain stitching, then repair and legal placement, then the slow-corner report
$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/digest/place.sha
	mkdir -p $(TILE_BUILD)/logs
	$(TILE_OPENROAD) flow/cfu_tile/place_global.tcl 2>&1 | tee $(TILE_BUILD)/logs/3_1_global.log; exit $${PIPESTATUS[0]}
	$(TILE_OPENROAD) flow/cfu_tile/place.tcl 2>&1 | tee $(TILE_BUILD)/logs/3_place.log; exit $${PIPESTATUS[0]}

$(TILE_BUILD)/reports/3_place_SS.txt: $(TILE_BUILD)/3_place.odb flow/cfu_tile/timing.tcl
	TILE_STAGE=3_place TILE_CORNER=SS $(TILE_OPENROAD) flow/cfu_tile/timing.tcl 2>&1 | \
	    tee $(TILE_BUILD)/logs/3_place_timing.log; exit $${PIPESTATUS[0]}

# Timing views, one corner a session, side by side, and the abstract from the slow one
$(TILE_BUILD)/views/cfu_tile_FF.lib: $(TILE_BUILD)/digest/views.sha
	mkdir -p $(TILE_BUILD)/logs
	pids=""; \
	for corner in SS TT FF; do \
	    TILE_STAGE=3_place TILE_CORNER=$$corner $(TILE_OPENROAD) flow/cfu_tile/abstract.tcl \
	        > $(TILE_BUILD)/logs/views_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^abstract:\|^tile_lef_obs: wrote\|Error" $(TILE_BUILD)/logs/views_*.log; \
	test $$status -eq 0 || rm -f $@; \
	exit $$status

$(TILE_BUILD)/cfu_tile_place.png: $(TILE_BUILD)/3_place.odb flow/cfu_tile/image.tcl
	$(TILE_OPENROAD) flow/cfu_tile/image.tcl

tile-signoff-early: $(TILE_BUILD)/3_place.odb
	signoff run signoff/cfu_tile.toml --early $(TILE_BUILD)/3_place.odb --out build/signoff_early_tile
