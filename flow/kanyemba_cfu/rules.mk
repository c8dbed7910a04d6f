# Kanyemba-CFU top flow

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/kanyemba_cfu
TOP_BUILD := $(TOP_ROOT)/build/kanyemba_cfu
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_THREADS ?= 4

# Sources: the top's own modules and the tile's port list, and the placeholder abstract until the tile's own exists
ifndef TOP_RTL
TOP_RTL := $(shell python3 $(TOP_ROOT)/scripts/top_sources.py --rtl $(TOP_ROOT)/rtl --stub $(TOP_BUILD)/tile_ports/cfu_tile.v)
endif
TOP_SDC ?= $(TOP_ROOT)/constraints/kanyemba_cfu_func.sdc
TOP_SHIFT_SDC ?= $(TOP_ROOT)/constraints/kanyemba_cfu_shift.sdc
TILE_RAW_LEF ?= $(TOP_ROOT)/build/cfu_tile/cfu_tile_raw.lef
TILE_LEF ?= $(if $(wildcard $(TILE_RAW_LEF)),$(TOP_BUILD)/cfu_tile_top.lef,$(TOP_BUILD)/stub/cfu_tile.lef)
TILE_LIB ?= $(firstword $(wildcard $(TOP_ROOT)/build/cfu_tile/cfu_tile_slow.lib $(TOP_ROOT)/build/cfu_tile/views/cfu_tile_SS.lib))
TILE_FAST_LIB ?= $(wildcard $(TOP_ROOT)/build/cfu_tile/views/cfu_tile_FF.lib)
TILE_GDS ?= $(TOP_ROOT)/build/cfu_tile/6_final.gds

# Channels in um, sized from the track counts
STRIP_WEST_UM ?= 8
STRIP_EAST_UM ?= 8
STRIP_SOUTH_UM ?= 12
NORTH_MARGIN_UM ?= 2
SPINE_UM ?= 12
GAP_UM ?= 12
MIDDLE_UM ?= 12

# Placement and repair settings
PLACE_DENSITY ?= 0.6
MAX_WIRE_UM ?= 170
SPLIT_BUFFER ?= BUFx8_ASAP7_75t_L
REPAIR_TNS_PCT ?= 0
REPAIR_PASSES ?= 10

# Clock tree settings
CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_L
CTS_OPTIONS ?= -sink_clustering_size 20 -sink_clustering_max_diameter 40 -distance_between_buffers 80 -apply_ndr none
TILE_CLOCK_BUFFER ?= BUFx12f_ASAP7_75t_L
TILE_CLOCK_LEAF_BUFFER ?= BUFx24_ASAP7_75t_L
TILE_CLOCK_DELAY_BUFFER ?= BUFx2_ASAP7_75t_L
TILE_CLOCK_SHIFT_PS ?= 0
HOLD_MARGIN_PS ?= 10

# Routing settings
ROUTE_ADJUSTMENT ?= 0.25
ROUTE_CONGESTION_ITERATIONS ?= 3
ROUTE_REPAIR ?= 0
# The detailed route runs its first pass only (passes 0 to ROUTE_ITERATIONS), because with the global route
# still overflowing each pass takes half an hour or more; on the rebuilt route the first pass ends with 63,208
# violations and the second with 36,577
ROUTE_ITERATIONS ?= 0
# Corridor nets routed on straight M7 trunks over their pins (scripts/top_trunk_guides.py)
TRUNK_GUIDES ?= 1

# Cells expected in each strip, checked after placement
STRIP_WEST_CELLS ?= u_group_input.grp_* u_group_input.west_*
STRIP_EAST_CELLS ?= u_dispatch_output.* u_csr_registers.*
STRIP_SOUTH_CELLS ?= u_retire_table.* u_recovery.* u_csr_port.*

# Tools
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_NETLIST := $(TOP_ORFS)/results/asap7/kanyemba_cfu/base/1_2_yosys.v
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_OPENROAD = openroad -exit -no_init -threads $(TOP_THREADS)

export FLOW_HOME
export TOP_FLOW TOP_BUILD TOP_NETLIST TOP_SDC TOP_SHIFT_SDC TILE_LEF TILE_LIB
export STRIP_WEST_UM STRIP_EAST_UM STRIP_SOUTH_UM NORTH_MARGIN_UM SPINE_UM GAP_UM MIDDLE_UM
export STRIP_WEST_CELLS STRIP_EAST_CELLS STRIP_SOUTH_CELLS
export PLACE_DENSITY MAX_WIRE_UM SPLIT_BUFFER REPAIR_TNS_PCT REPAIR_PASSES
export TILE_FAST_LIB TOP_DONT_USE CTS_BUFFERS CTS_ROOT_BUFFER CTS_OPTIONS
export TILE_CLOCK_BUFFER TILE_CLOCK_LEAF_BUFFER TILE_CLOCK_DELAY_BUFFER TILE_CLOCK_SHIFT_PS HOLD_MARGIN_PS
export ROUTE_ADJUSTMENT ROUTE_CONGESTION_ITERATIONS ROUTE_REPAIR ROUTE_ITERATIONS TRUNK_GUIDES
export THREADS := $(TOP_THREADS)

top_stamp = $(addprefix $(TOP_STAMPS),$(addsuffix .md5,$(abspath $(1))))
TOP_SETTINGS := $(TOP_STAMPS)/settings.md5
TOP_PLACE_SETTINGS := $(TOP_STAMPS)/place_settings.md5
TOP_CTS_SETTINGS := $(TOP_STAMPS)/cts_settings.md5
TOP_ROUTE_SETTINGS := $(TOP_STAMPS)/route_settings.md5
TOP_DETAIL_SETTINGS := $(TOP_STAMPS)/detail_settings.md5
TOP_COMMON := $(call top_stamp,$(TOP_FLOW)/load.tcl $(TOP_SDC)) $(TOP_SETTINGS)
TOP_CORNERS := $(call top_stamp,$(TOP_FLOW)/corners.tcl)

.PHONY: top-synth top-floorplan top-pins top-taps top-pdn top-place top-timing top-tracks top-picture top-clean top-force
.PHONY: top-cts top-global-route top-route top-final top-gds top-views top-route-image top-timing-cts top-timing-global-route top-timing-final

# Refresh a stamp only when its file's content changes
$(TOP_STAMPS)/%.md5: top-force
	@mkdir -p $(@D)
	@md5sum /$* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: /$* changed"; fi

# Refresh the settings stamp only when a channel width, a strip cell pattern, a view or the source list changes
$(TOP_SETTINGS): top-force
	@mkdir -p $(@D)
	@echo "$(STRIP_WEST_UM) $(STRIP_EAST_UM) $(STRIP_SOUTH_UM) $(NORTH_MARGIN_UM) $(SPINE_UM) $(GAP_UM) $(MIDDLE_UM)" > $@.new
	@echo "$(STRIP_WEST_CELLS) | $(STRIP_EAST_CELLS) | $(STRIP_SOUTH_CELLS) | $(TILE_LEF) | $(TILE_LIB) | $(TOP_RTL)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: settings changed"; fi

# Refresh the placement stamp only when a placement or repair setting changes
$(TOP_PLACE_SETTINGS): top-force
	@mkdir -p $(@D)
	@echo "$(PLACE_DENSITY) $(MAX_WIRE_UM) $(SPLIT_BUFFER) $(REPAIR_TNS_PCT) $(REPAIR_PASSES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: placement settings changed"; fi

# Refresh the tree and routing stamps only when one of their settings changes
$(TOP_CTS_SETTINGS): top-force
	@mkdir -p $(@D)
	@echo "$(CTS_BUFFERS) | $(CTS_ROOT_BUFFER) | $(CTS_OPTIONS) | $(TILE_CLOCK_BUFFER) | $(TILE_CLOCK_LEAF_BUFFER) | $(TILE_CLOCK_DELAY_BUFFER) | $(TILE_CLOCK_SHIFT_PS) | $(HOLD_MARGIN_PS) | $(TILE_FAST_LIB) | $(TOP_DONT_USE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: clock tree settings changed"; fi

$(TOP_ROUTE_SETTINGS): top-force
	@mkdir -p $(@D)
	@echo "$(ROUTE_ADJUSTMENT) $(ROUTE_CONGESTION_ITERATIONS) $(ROUTE_REPAIR) $(HOLD_MARGIN_PS) $(REPAIR_TNS_PCT) $(REPAIR_PASSES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: routing settings changed"; fi

$(TOP_DETAIL_SETTINGS): top-force
	@mkdir -p $(@D)
	@echo "$(ROUTE_ITERATIONS) $(TRUNK_GUIDES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: detailed routing settings changed"; fi

top-force: ;

# Synthesis through ORFS
$(TOP_BUILD)/synth.done: $(call top_stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_FLOW)/config.mk) | $(TILE_LEF)
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top-synth: synthesizing $(words $(TOP_RTL)) files"
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_ORFS) \
		TOP_RTL="$(TOP_RTL)" TILE_LEF=$(TILE_LEF) TILE_LIB="$(TILE_LIB)" \
		DONT_USE_CELLS="$(TOP_DONT_USE)" NUM_CORES=$(TOP_THREADS) clean_synth synth \
		> $(TOP_BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/1_synth.log; exit 1)
	@grep -A2 "Chip area for module" $(TOP_ORFS)/reports/asap7/kanyemba_cfu/base/synth_stat.txt
	cp $(TOP_NETLIST) $(TOP_BUILD)/1_synth.v
	@touch $@

top-synth: $(TOP_BUILD)/synth.done

# Placeholder tile abstract of the planned size, for work before the tile's own
$(TOP_BUILD)/stub/cfu_tile.lef: $(call top_stamp,$(TOP_ROOT)/scripts/top_placeholder_lef.py)
	@mkdir -p $(@D)
	python3 $(TOP_ROOT)/scripts/top_placeholder_lef.py --output $@

$(call top_stamp,$(TOP_BUILD)/stub/cfu_tile.lef): | $(TOP_BUILD)/stub/cfu_tile.lef

# Tile abstract for the top, from the tile's own pins with the obstructions held clear enough of them for pin access
$(TOP_BUILD)/cfu_tile_top.lef: $(call top_stamp,$(TILE_RAW_LEF) $(TOP_ROOT)/scripts/top_tile_lef.py $(TOP_ROOT)/scripts/tile_lef_obs.py)
	@mkdir -p $(@D)
	python3 $(TOP_ROOT)/scripts/top_tile_lef.py $(TILE_RAW_LEF) $@

$(call top_stamp,$(TOP_BUILD)/cfu_tile_top.lef): | $(TOP_BUILD)/cfu_tile_top.lef

# Floorplan: outline, tiles and channels
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/synth.done $(call top_stamp,$(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/scan_swap.tcl $(TILE_LEF)) $(TOP_COMMON)
	cd $(TOP_BUILD) && $(TOP_OPENROAD) -log logs/2_1_floorplan.log $(TOP_FLOW)/floorplan.tcl

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

# Pins by interface side
$(TOP_BUILD)/2_2_pins.odb: $(TOP_BUILD)/2_1_floorplan.odb $(call top_stamp,$(TOP_FLOW)/pins.tcl) $(TOP_COMMON)
	cd $(TOP_BUILD) && $(TOP_OPENROAD) -log logs/2_2_pins.log $(TOP_FLOW)/pins.tcl

top-pins: $(TOP_BUILD)/2_2_pins.odb

# Taps and end caps
$(TOP_BUILD)/2_3_taps.odb: $(TOP_BUILD)/2_2_pins.odb $(call top_stamp,$(TOP_FLOW)/taps.tcl) $(TOP_COMMON)
	cd $(TOP_BUILD) && $(TOP_OPENROAD) -log logs/2_3_taps.log $(TOP_FLOW)/taps.tcl

top-taps: $(TOP_BUILD)/2_3_taps.odb

# Power grid from M1 to M9 and the bump feed points
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_3_taps.odb $(call top_stamp,$(TOP_FLOW)/pdn.tcl) $(TOP_COMMON)
	cd $(TOP_BUILD) && $(TOP_OPENROAD) -log logs/2_4_pdn.log $(TOP_FLOW)/pdn.tcl

top-pdn: $(TOP_BUILD)/2_floorplan.odb

# Standard-cell placement and the placed timing at SS
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb $(call top_stamp,$(TOP_FLOW)/place.tcl $(TOP_FLOW)/place_repair.tcl $(TOP_FLOW)/scan_stitch.tcl $(TILE_LIB)) $(TOP_COMMON) $(TOP_PLACE_SETTINGS)
	cd $(TOP_BUILD) && $(TOP_OPENROAD) -log logs/3_1_place.log $(TOP_FLOW)/place.tcl
	cd $(TOP_BUILD) && $(TOP_OPENROAD) -log logs/3_place.log $(TOP_FLOW)/place_repair.tcl

top-place: $(TOP_BUILD)/3_place.odb

# Placed timing by path class
$(TOP_BUILD)/reports/timing_classes.txt: $(TOP_BUILD)/3_place.odb $(call top_stamp,$(TOP_ROOT)/scripts/top_timing_groups.tcl)
	cd $(TOP_BUILD) && $(TOP_OPENROAD) -log logs/timing_classes.log $(TOP_ROOT)/scripts/top_timing_groups.tcl
	grep -A7 "^class" $(TOP_BUILD)/logs/timing_classes.log > $@

top-timing: $(TOP_BUILD)/reports/timing_classes.txt

# Track supply and demand of the channels
$(TOP_BUILD)/track_count.tsv: $(TOP_BUILD)/3_place.odb $(call top_stamp,$(TOP_ROOT)/scripts/track_count.tcl)
	cd $(TOP_BUILD) && TRACK_DATABASE=$< TRACK_TABLE=$@ $(TOP_OPENROAD) -log logs/track_count.log $(TOP_ROOT)/scripts/track_count.tcl

top-tracks: $(TOP_BUILD)/track_count.tsv

# Placement picture
$(TOP_BUILD)/3_place.png: $(TOP_BUILD)/3_place.odb $(call top_stamp,$(TOP_ROOT)/scripts/top_picture.tcl)
	cd $(TOP_BUILD) && PICTURE_DATABASE=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp openroad -exit -no_init -gui -threads $(TOP_THREADS) $(TOP_ROOT)/scripts/top_picture.tcl

top-picture: $(TOP_BUILD)/3_place.png

# Clock trees, with setup and hold repair at the slow and fast corners
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(call top_stamp,$(TOP_FLOW)/cts.tcl $(TILE_LIB) $(TILE_FAST_LIB)) $(TOP_COMMON) $(TOP_CORNERS) $(TOP_PLACE_SETTINGS) $(TOP_CTS_SETTINGS)
	cd $(TOP_BUILD) && $(TOP_OPENROAD) -log logs/4_cts.log $(TOP_FLOW)/cts.tcl

# Hold repair of the scan chains in shift mode
$(TOP_BUILD)/4_2_shift_hold.odb: $(TOP_BUILD)/4_cts.odb $(call top_stamp,$(TOP_FLOW)/shift_hold.tcl $(TOP_SHIFT_SDC)) $(TOP_COMMON) $(TOP_CORNERS) $(TOP_CTS_SETTINGS)
	cd $(TOP_BUILD) && $(TOP_OPENROAD) -log logs/4_2_shift_hold.log $(TOP_FLOW)/shift_hold.tcl

top-cts: $(TOP_BUILD)/4_2_shift_hold.odb

# Global routing and repair on its parasitics
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_2_shift_hold.odb $(call top_stamp,$(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/global_route_timing.tcl $(TOP_ROOT)/scripts/top_route_lef.py) $(TOP_COMMON) $(TOP_CORNERS) $(TOP_ROUTE_SETTINGS)
	cd $(TOP_BUILD) && $(TOP_OPENROAD) -log logs/5_1_route.log $(TOP_FLOW)/global_route.tcl
	cd $(TOP_BUILD) && $(TOP_OPENROAD) -log logs/5_1_grt.log $(TOP_FLOW)/global_route_timing.tcl

top-global-route: $(TOP_BUILD)/5_1_grt.odb

# Detailed routing
$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb $(call top_stamp,$(TOP_FLOW)/detail_route.tcl $(TOP_FLOW)/guide_edits.tsv $(TOP_ROOT)/scripts/top_drt_lef.py $(TOP_ROOT)/scripts/top_guide_edits.py $(TOP_ROOT)/scripts/top_trunk_guides.py) $(TOP_DETAIL_SETTINGS)
	cd $(TOP_BUILD) && $(TOP_OPENROAD) -log logs/5_2_route.log $(TOP_FLOW)/detail_route.tcl

top-route: $(TOP_BUILD)/5_2_route.odb

# Fill, supply connections, final database, netlist and extracted timing
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_2_route.odb $(call top_stamp,$(TOP_FLOW)/final.tcl) $(TOP_COMMON) $(TOP_CORNERS)
	cd $(TOP_BUILD) && $(TOP_OPENROAD) -log logs/6_final.log $(TOP_FLOW)/final.tcl

# Layout with the platform's cells and the tile's own layout merged in
# The tile's GDS has a stamp, so the merge stops here until that file exists
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_CELL_LEFS := $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_CELL_GDS := $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The merge runs in a folder of its own, because KLayout reads every LEF beside the DEF, the routers' abstracts too
TOP_STREAM := $(TOP_BUILD)/stream
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(call top_stamp,$(TILE_GDS) $(TILE_LEF))
	rm -rf $(TOP_STREAM) && mkdir -p $(TOP_STREAM)
	cp $(TOP_BUILD)/6_final.def $(TILE_LEF) $(TOP_STREAM)/
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
		--output $(TOP_STREAM)/klayout.lyt --reference-dir $(TOP_STREAM) \
		--lef-files $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(TOP_STREAM)/$(notdir $(TILE_LEF))
	cd $(TOP_STREAM) && klayout -zz -rd design_name=kanyemba_cfu -rd in_def=6_final.def \
		-rd in_files="$(TOP_CELL_GDS) $(TILE_GDS)" -rd seal_file="" -rd out_file=6_final.new.gds \
		-rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1)
	@grep -E "All LEF cells|No orphan" $(TOP_BUILD)/logs/6_gds.log
	@if grep -i "warning\|error" $(TOP_BUILD)/logs/6_gds.log | grep -v "DEF UNITS does not match reader DBU\|Joining path"; then \
	    echo "top: the GDS merge warned, see $(TOP_BUILD)/logs/6_gds.log"; exit 1; fi
	mv $(TOP_STREAM)/6_final.new.gds $@

# Routed layout picture
$(TOP_BUILD)/kanyemba_cfu_route.png: $(TOP_BUILD)/6_final.odb $(call top_stamp,$(TOP_FLOW)/route_image.tcl)
	cd $(TOP_BUILD) && QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp openroad -exit -no_init -gui -threads $(TOP_THREADS) $(TOP_FLOW)/route_image.tcl

top-route-image: $(TOP_BUILD)/kanyemba_cfu_route.png

top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

# Timing views of the final layout, one corner a session, and the abstract from the slow one
TOP_VIEW_CORNERS := SS TT FF
$(TOP_BUILD)/views/kanyemba_cfu_FF.lib: $(TOP_BUILD)/6_final.odb $(call top_stamp,$(TOP_FLOW)/views.tcl) $(TOP_COMMON)
	@for corner in $(TOP_VIEW_CORNERS); do \
	    tile_view=$(TOP_ROOT)/build/cfu_tile/views/cfu_tile_$$corner.lib; \
	    test -f $$tile_view || { echo "top-views: no tile view $$tile_view"; exit 1; }; \
	    cd $(TOP_BUILD) && VIEW_CORNER=$$corner VIEW_TILE_LIB=$$tile_view $(TOP_OPENROAD) -log logs/views_$$corner.log \
	        $(TOP_FLOW)/views.tcl > /dev/null || { tail -20 logs/views_$$corner.log; rm -f $@; exit 1; }; \
	    grep "^views:" logs/views_$$corner.log; \
	done

top-views: $(TOP_BUILD)/views/kanyemba_cfu_FF.lib

# Timing by path class after the tree, on the global routes and extracted from the final layout
$(TOP_BUILD)/reports/timing_classes_%.txt: $(TOP_BUILD)/reports/timing_stage_%.done ;
$(TOP_BUILD)/reports/timing_stage_cts.done: $(TOP_BUILD)/4_2_shift_hold.odb
$(TOP_BUILD)/reports/timing_stage_global_route.done: $(TOP_BUILD)/5_1_grt.odb
$(TOP_BUILD)/reports/timing_stage_final.done: $(TOP_BUILD)/6_final.odb
$(TOP_BUILD)/reports/timing_stage_%.done: $(call top_stamp,$(TOP_ROOT)/scripts/top_timing_groups.tcl)
	cd $(TOP_BUILD) && TIMING_STAGE=$* $(TOP_OPENROAD) -log logs/timing_classes_$*.log $(TOP_ROOT)/scripts/top_timing_groups.tcl
	grep -A7 "^class" $(TOP_BUILD)/logs/timing_classes_$*.log > $(TOP_BUILD)/reports/timing_classes_$*.txt
	@cat $(TOP_BUILD)/reports/timing_classes_$*.txt
	@touch $@

top-timing-cts: $(TOP_BUILD)/reports/timing_stage_cts.done
top-timing-global-route: $(TOP_BUILD)/reports/timing_stage_global_route.done
top-timing-final: $(TOP_BUILD)/reports/timing_stage_final.done

top-clean:
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/*.odb $(TOP_BUILD)/synth.done $(TOP_STAMPS)
