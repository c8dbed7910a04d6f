# Kanyemba-CFU build

SHELL := /bin/bash
export TMPDIR ?= /tmp
THREADS ?= 8

.PHONY: all test bench mutants model-test check-floorplan signoff signoff-tile signoff-top views handoff clean

all: views

# Landing checks, the README's test command
test:
	bash tests/ci.sh

# Testbench on the RTL through the sign-off tool
bench:
	signoff run signoff/kanyemba_cfu.toml --only lock,design,bench -j $(THREADS) --out build/signoff_bench

mutants:
	signoff run signoff/kanyemba_cfu.toml --only bench,mutants -j $(THREADS) --out build/signoff_mutants

.PHONY: four-state four-state-bad scan-sim scan-sim-bad project-checks
SCAN_THREADS ?= 3

# Control outputs after both resets in a four-state simulation of the RTL, and the same
# simulation on a copy without the reset of FOLD_ENABLE, which must report the X
four-state:
	bash tests/cases/four_state/run.sh

four-state-bad:
	bash tests/cases/four_state/run.sh --no-reset

# Scan shift through all 19 chains of the stitched netlists (TILE_NETLIST and TOP_NETLIST
# override the latest ones), and the same on a copy with one chain cut, which must fail
scan-sim:
	THREADS=$(SCAN_THREADS) bash tests/cases/scan_shift/run.sh

scan-sim-bad:
	THREADS=$(SCAN_THREADS) bash tests/cases/scan_shift/run.sh --cut

# Checks too long for the landing lane
project-checks: scan-sim scan-sim-bad

# Reference model at every window depth
model-test:
	mkdir -p build/model_test
	verilator --binary --timing -j $(THREADS) -Wno-fatal --Mdir build/model_test/obj \
	    --top-module cfu_model_depth_test tests/cases/cfu_model_depth_test.sv > build/model_test/build.log 2>&1
	build/model_test/obj/Vcfu_model_depth_test | tee build/model_test/run.log
	grep -q "MODEL DEPTH TEST PASS" build/model_test/run.log

# Per-level flows
-include flow/cfu_tile/rules.mk
-include flow/check.mk
-include flow/signoff.mk
-include flow/targets.mk

# Hand-off views of both levels, built from their final databases and gathered in build/handoff
HANDOFF := build/handoff
TILE_HANDOFF := build/cfu_tile/6_final.gds build/cfu_tile/cfu_tile.lef \
    $(foreach corner,SS TT FF,build/cfu_tile/views/cfu_tile_$(corner).lib build/cfu_tile/6_final_$(corner).spef) \
    build/cfu_tile/6_final.v constraints/cfu_tile_func.sdc constraints/cfu_tile_shift.sdc
TOP_HANDOFF := build/kanyemba_cfu/6_final.gds build/kanyemba_cfu/6_final.def build/kanyemba_cfu/views/kanyemba_cfu.lef \
    $(foreach corner,SS TT FF,build/kanyemba_cfu/views/kanyemba_cfu_$(corner).lib) build/kanyemba_cfu/6_final.spef \
    build/kanyemba_cfu/6_final.v constraints/kanyemba_cfu_func.sdc constraints/kanyemba_cfu_shift.sdc

views:
	$(MAKE) tile-final TILE_THREADS=$(THREADS)
	$(MAKE) top-final top-gds top-views TOP_THREADS=$(THREADS)
	$(MAKE) handoff

# Gather the views that exist, and fail on any that does not
handoff:
	@rm -rf $(HANDOFF)
	@missing=0; \
	for level in cfu_tile kanyemba_cfu; do \
	    mkdir -p $(HANDOFF)/$$level; \
	    if [ $$level = cfu_tile ]; then files="$(TILE_HANDOFF)"; else files="$(TOP_HANDOFF)"; fi; \
	    for file in $$files; do \
	        if [ -f $$file ]; then cp $$file $(HANDOFF)/$$level/; else echo "views: $$file is missing"; missing=1; fi; \
	    done; \
	done; \
	if [ $$missing -ne 0 ]; then echo "views: FAILED, inputs missing"; exit 1; fi
	@echo "views: hand-off views of both levels in $(HANDOFF)"
	@ls -l $(HANDOFF)/*

# Run the top's flow in a make of its own, because its rules export their settings and a
# value taken before the tile is built would reach every later step
top-%:
	$(MAKE) -f flow/kanyemba_cfu/rules.mk $@
