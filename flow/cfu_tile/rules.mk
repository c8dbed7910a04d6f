# Slot tile flow targets

TILE_BUILD ?= build/cfu_tile
TILE_THREADS ?= 4
TILE_ROUTE_ITERATIONS ?= 30

# Outline declared at the RTL freeze, which the top is planned around; later RTL changes keep it while the
# floorplan's utilization stays within the check's two points of 52%
TILE_DIE ?= 196.992 53.460
TILE_PYTHON ?= $(or $(PYTHON_EXE),python3)
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
TILE_RTL ?= $(shell $(TILE_PYTHON) scripts/tile_rtl_files.py cfu_tile rtl)
TILE_ORFS = $(TILE_BUILD)/orfs
TILE_ENV = TILE_BUILD=$(TILE_BUILD) TILE_THREADS=$(TILE_THREADS) TILE_ROUTE_ITERATIONS=$(TILE_ROUTE_ITERATIONS) TILE_DIE="$(TILE_DIE)" TMPDIR=/tmp \
    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp
TILE_OPENROAD = $(TILE_ENV) openroad -exit -no_init -threads $(TILE_THREADS)
TILE_DIGEST = $(TILE_PYTHON) scripts/tile_digest.py
TILE_COMMON = flow/cfu_tile/setup.tcl flow/cfu_tile/design_setup.tcl constraints/cfu_tile_func.sdc

TILE_SYNTH_SETTINGS = $(TILE_BUILD)/digest/synth_settings.txt
TILE_SYNTH_INPUTS = $(TILE_RTL) flow/cfu_tile/config.mk $(TILE_SYNTH_SETTINGS) constraints/cfu_tile_func.sdc
TILE_FLOORPLAN_INPUTS = $(TILE_BUILD)/1_synth.v $(TILE_COMMON) flow/cfu_tile/floorplan.tcl flow/cfu_tile/scan_swap.tcl \
    flow/cfu_tile/pdn.tcl flow/cfu_tile/pins.tcl flow/cfu_tile/pin_rules.tcl scripts/tile_lef_obs.py
TILE_PLACE_INPUTS = $(TILE_BUILD)/2_floorplan.odb $(TILE_COMMON) flow/cfu_tile/place_global.tcl flow/cfu_tile/port_cells.tcl \
    flow/cfu_tile/scan_stitch.tcl flow/cfu_tile/place.tcl
TILE_CTS_INPUTS = $(TILE_BUILD)/3_place.odb $(TILE_COMMON) flow/cfu_tile/cts.tcl flow/cfu_tile/threshold.tcl
TILE_HOLD_INPUTS = $(TILE_BUILD)/4_1_cts.odb $(TILE_COMMON) flow/cfu_tile/cts_hold.tcl flow/cfu_tile/report.tcl
TILE_GRT_INPUTS = $(TILE_BUILD)/4_cts.odb $(TILE_COMMON) flow/cfu_tile/grt.tcl flow/cfu_tile/grt_reroute.tcl flow/cfu_tile/report.tcl
TILE_ROUTE_SETTINGS = $(TILE_BUILD)/digest/route_settings.txt
TILE_ROUTE_INPUTS = $(TILE_BUILD)/5_1_grt.odb flow/cfu_tile/setup.tcl flow/cfu_tile/route.tcl $(TILE_ROUTE_SETTINGS)
TILE_ECO_INPUTS = $(TILE_BUILD)/5_route.odb $(TILE_COMMON) flow/cfu_tile/eco.tcl flow/cfu_tile/eco_apply.tcl flow/cfu_tile/report.tcl
TILE_FINAL_INPUTS = $(TILE_BUILD)/5_eco.odb $(TILE_COMMON) flow/cfu_tile/final.tcl flow/cfu_tile/report.tcl

# Views come from the final stage unless another is named (3_place, 4_cts or 5_1_grt)
TILE_VIEW_STAGE ?= 6_final
TILE_VIEW_INPUTS = $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb $(TILE_COMMON) flow/cfu_tile/abstract.tcl scripts/tile_lef_obs.py \
    $(if $(filter 6_final,$(TILE_VIEW_STAGE)),$(foreach corner,SS TT FF,$(TILE_BUILD)/6_final_$(corner).spef))

# Stream the layout with the three cell libraries
TILE_PLATFORM = $(FLOW_HOME)/platforms/asap7
TILE_CELL_LEFS = $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS = $(foreach vt,L R SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: tile-synth tile-floorplan tile-place tile-timing tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-views \
    tile-abstract tile-image tile-route-image tile-signoff-early tile-force

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place: $(TILE_BUILD)/3_place.odb
tile-timing: $(TILE_BUILD)/reports/3_place_SS.txt
tile-cts: $(TILE_BUILD)/4_cts.odb
tile-grt: $(TILE_BUILD)/5_1_grt.odb
tile-route: $(TILE_BUILD)/5_route.odb
tile-eco: $(TILE_BUILD)/5_eco.odb
tile-final: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/views/cfu_tile_FF.lib
tile-gds: $(TILE_BUILD)/6_final.gds
tile-views tile-abstract: $(TILE_BUILD)/views/cfu_tile_FF.lib
tile-image: $(TILE_BUILD)/cfu_tile_place.png
tile-route-image: $(TILE_BUILD)/cfu_tile_route.png

# Fingerprint each stage's inputs after building the stage before, so that a stage reruns only when
# their content changes. Synthesis takes its settings from this file as text, not the whole file, so
# that editing the later stages' rules does not synthesize again.
$(TILE_BUILD)/digest/synth.sha: tile-force
	@test -n "$(TILE_RTL)" || { echo "tile: no RTL found for cfu_tile"; exit 1; }
	@mkdir -p $(dir $(TILE_SYNTH_SETTINGS))
	@printf '%s\n' 'TILE_DONT_USE = $(TILE_DONT_USE)' 'TILE_PARAMS = $(TILE_PARAMS)' > $(TILE_SYNTH_SETTINGS)
	@$(TILE_DIGEST) $@ $(TILE_SYNTH_INPUTS)
$(TILE_BUILD)/digest/floorplan.sha: $(TILE_BUILD)/1_synth.v tile-force
	@$(TILE_DIGEST) $@ $(TILE_FLOORPLAN_INPUTS)
$(TILE_BUILD)/digest/place.sha: $(TILE_BUILD)/2_floorplan.odb tile-force
	@$(TILE_DIGEST) $@ $(TILE_PLACE_INPUTS)
$(TILE_BUILD)/digest/cts.sha: $(TILE_BUILD)/3_place.odb tile-force
	@$(TILE_DIGEST) $@ $(TILE_CTS_INPUTS)
$(TILE_BUILD)/digest/hold.sha: $(TILE_BUILD)/4_1_cts.odb tile-force
	@$(TILE_DIGEST) $@ $(TILE_HOLD_INPUTS)
$(TILE_BUILD)/digest/grt.sha: $(TILE_BUILD)/4_cts.odb tile-force
	@$(TILE_DIGEST) $@ $(TILE_GRT_INPUTS)
$(TILE_BUILD)/digest/route.sha: $(TILE_BUILD)/5_1_grt.odb tile-force
	@printf '%s\n' 'TILE_ROUTE_ITERATIONS = $(TILE_ROUTE_ITERATIONS)' > $(TILE_ROUTE_SETTINGS)
	@$(TILE_DIGEST) $@ $(TILE_ROUTE_INPUTS)
$(TILE_BUILD)/digest/eco.sha: $(TILE_BUILD)/5_route.odb tile-force
	@$(TILE_DIGEST) $@ $(TILE_ECO_INPUTS)
$(TILE_BUILD)/digest/final.sha: $(TILE_BUILD)/5_eco.odb tile-force
	@$(TILE_DIGEST) $@ $(TILE_FINAL_INPUTS)
$(TILE_BUILD)/digest/views.sha: $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb tile-force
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

# Clock tree at the slow corner, then hold repair at the slow and fast corners
$(TILE_BUILD)/4_1_cts.odb: $(TILE_BUILD)/digest/cts.sha
	mkdir -p $(TILE_BUILD)/logs
	$(TILE_OPENROAD) flow/cfu_tile/cts.tcl 2>&1 | tee $(TILE_BUILD)/logs/4_1_cts.log; exit $${PIPESTATUS[0]}

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/digest/hold.sha
	mkdir -p $(TILE_BUILD)/logs
	$(TILE_OPENROAD) flow/cfu_tile/cts_hold.tcl 2>&1 | tee $(TILE_BUILD)/logs/4_cts.log; exit $${PIPESTATUS[0]}

# Global route, repair and the timing report, with a full route in a second session where the router
# reports overflow after the repair, which stops before detailed routing on any overflow that remains
$(TILE_BUILD)/5_1_grt.odb: $(TILE_BUILD)/digest/grt.sha
	mkdir -p $(TILE_BUILD)/logs
	rm -f $@ $(TILE_BUILD)/5_1_grt_congested.odb
	$(TILE_OPENROAD) flow/cfu_tile/grt.tcl 2>&1 | tee $(TILE_BUILD)/logs/5_1_grt.log; exit $${PIPESTATUS[0]}
	if test -f $(TILE_BUILD)/5_1_grt_congested.odb; then \
	    $(TILE_OPENROAD) flow/cfu_tile/grt_reroute.tcl 2>&1 | tee $(TILE_BUILD)/logs/5_1_grt_reroute.log; \
	    exit $${PIPESTATUS[0]}; fi
	test -f $@

# Fill, detailed route and antenna check
$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/digest/route.sha
	mkdir -p $(TILE_BUILD)/logs
	$(TILE_OPENROAD) flow/cfu_tile/route.tcl 2>&1 | tee $(TILE_BUILD)/logs/5_route.log; exit $${PIPESTATUS[0]}

# Threshold swaps on the paths that fail on the extracted routes, chosen in one session and applied to
# the routed database in another
$(TILE_BUILD)/5_eco.odb: $(TILE_BUILD)/digest/eco.sha
	mkdir -p $(TILE_BUILD)/logs
	$(TILE_OPENROAD) flow/cfu_tile/eco.tcl 2>&1 | tee $(TILE_BUILD)/logs/5_eco.log; exit $${PIPESTATUS[0]}
	$(TILE_OPENROAD) flow/cfu_tile/eco_apply.tcl 2>&1 | tee $(TILE_BUILD)/logs/5_eco_apply.log; exit $${PIPESTATUS[0]}

# Final database, netlist and DEF, extraction for each corner, and the extracted timing report
$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/digest/final.sha
	mkdir -p $(TILE_BUILD)/logs
	$(TILE_OPENROAD) flow/cfu_tile/final.tcl 2>&1 | tee $(TILE_BUILD)/logs/6_final.log; exit $${PIPESTATUS[0]}
$(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v $(foreach corner,SS TT FF,$(TILE_BUILD)/6_final_$(corner).spef): \
    $(TILE_BUILD)/6_final.odb

# Merge the DEF with the cell GDS. The technology file names its LEFs relative to the DEF's folder,
# and if they are not found there KLayout drops the vias, with only a warning and a clean exit.
# Stop on any warning, then, except the DEF's units (1,000 a micron against the reader's 4,000),
# which KLayout scales, and its joining of wires whose end segments are shorter than half their
# width, which it writes as one shape of the same outline. The reader also takes every LEF in the DEF's folder, where the tile's own
# abstracts would define cfu_tile twice, so the DEF is streamed from a folder of its own.
$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def
	mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/objects $(TILE_BUILD)/stream
	rm -f $(TILE_BUILD)/stream/6_final.def
	cp $(TILE_BUILD)/6_final.def $(TILE_BUILD)/stream/6_final.def
	$(TILE_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_PLATFORM)/KLayout/asap7.lyt \
	    --output $(TILE_BUILD)/objects/klayout.lyt --lef-files $(TILE_CELL_LEFS) --reference-dir $(TILE_BUILD)/stream
	rm -f $@ $(@:.gds=_partial.gds)
	klayout -zz -rd design_name=cfu_tile -rd in_def=$(TILE_BUILD)/stream/6_final.def -rd in_files="$(TILE_CELL_GDS)" \
	    -rd seal_file="" -rd out_file=$(@:.gds=_partial.gds) -rd tech_file=$(TILE_BUILD)/objects/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE_BUILD)/logs/6_gds.log; exit $${PIPESTATUS[0]}
	@if grep -i "warning\|error" $(TILE_BUILD)/logs/6_gds.log | grep -v "DEF UNITS does not match reader DBU\|Joining path"; then \
	    echo "tile: the GDS merge warned, see $(TILE_BUILD)/logs/6_gds.log"; exit 1; fi
	mv $(@:.gds=_partial.gds) $@

$(TILE_BUILD)/reports/3_place_SS.txt: $(TILE_BUILD)/3_place.odb flow/cfu_tile/timing.tcl
	TILE_STAGE=3_place TILE_CORNER=SS $(TILE_OPENROAD) flow/cfu_tile/timing.tcl 2>&1 | \
	    tee $(TILE_BUILD)/logs/3_place_timing.log; exit $${PIPESTATUS[0]}

# Timing views, one corner a session in turn, and the abstract from the slow one
$(TILE_BUILD)/views/cfu_tile_FF.lib: $(TILE_BUILD)/digest/views.sha
	mkdir -p $(TILE_BUILD)/logs
	@for corner in SS TT FF; do \
	    echo "views: $$corner from $(TILE_VIEW_STAGE)"; \
	    log=$(TILE_BUILD)/logs/views_$$corner.log; \
	    TILE_STAGE=$(TILE_VIEW_STAGE) TILE_CORNER=$$corner $(TILE_OPENROAD) flow/cfu_tile/abstract.tcl > $$log 2>&1 || \
	        { tail -20 $$log; rm -f $@; exit 1; }; \
	    grep -h "^abstract:\|^tile_lef_obs: wrote\|Error" $$log; \
	done

$(TILE_BUILD)/cfu_tile_place.png: $(TILE_BUILD)/3_place.odb flow/cfu_tile/image.tcl
	TILE_STAGE=3_place TILE_IMAGE_LIMIT=300000 $(TILE_OPENROAD) flow/cfu_tile/image.tcl

$(TILE_BUILD)/cfu_tile_route.png: $(TILE_BUILD)/6_final.odb flow/cfu_tile/image.tcl
	TILE_STAGE=6_final TILE_IMAGE_LIMIT=60000 $(TILE_OPENROAD) flow/cfu_tile/image.tcl

tile-signoff-early: $(TILE_BUILD)/3_place.odb
	signoff run signoff/cfu_tile.toml --early $(TILE_BUILD)/3_place.odb --out build/signoff_early_tile
