# Floorplan and scan rule check targets

SHELL := /bin/bash
CHECK_BUILD ?= build/check
CHECK_THREADS ?= 2
CHECK_TILE_ODB ?= build/cfu_tile/3_place.odb
CHECK_TILE_FLOORPLAN_ODB ?= build/cfu_tile/2_floorplan.odb
CHECK_TOP_ODB ?= build/kanyemba_cfu/3_place.odb
CHECK_LEVELS ?= cfu_tile kanyemba_cfu
CHECK_ENV = CHECK_BUILD=$(CHECK_BUILD) CHECK_THREADS=$(CHECK_THREADS) CHECK_TILE_ODB=$(CHECK_TILE_ODB) \
    CHECK_TILE_FLOORPLAN_ODB=$(CHECK_TILE_FLOORPLAN_ODB)

.PHONY: check-floorplan check-floorplan-bad

# Check both levels, and fail when either fails
check-floorplan:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	    if [ $$level = cfu_tile ]; then odb=$(CHECK_TILE_ODB); else odb=$(CHECK_TOP_ODB); fi; \
	    echo "check-floorplan: $$level from $$odb"; \
	    set -o pipefail; \
	    CHECK_LEVEL=$$level CHECK_ODB=$$odb CHECK_FLOORPLAN_ODB=$(CHECK_TILE_FLOORPLAN_ODB) \
	        openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_floorplan.tcl 2>&1 | \
	        tee $(CHECK_BUILD)/$$level.log | grep -E "^(check|rule):|^FLOORPLAN CHECK|Error" || status=1; \
	done; \
	exit $$status

# Damage a copy of each placed level, and succeed only when the check fails on it
check-floorplan-bad:
	@set -e; for level in $(CHECK_LEVELS); do \
	    $(CHECK_ENV) CHECK_TOP_ODB=$(CHECK_TOP_ODB) bash tests/cases/check_floorplan_bad/run.sh $$level; \
	done

.PHONY: check-pins check-pins-bad

# M6 pin shapes of the tile floorplan clear of each other's end keep-out
check-pins:
	bash tests/cases/pin_rules/run.sh

# The same check on a copy with one stub added beside a lane input, which must find it
check-pins-bad:
	@status=0; bash tests/cases/pin_rules/run.sh --bad || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-pins-bad: the check gave $$status on a bad input, not 1"; exit 1; fi; \
	echo "check-pins-bad: the check failed on the bad input"
