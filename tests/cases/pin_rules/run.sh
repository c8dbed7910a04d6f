#!/bin/bash
# M6 pin keep-out check on the tile floorplan; with --bad, on a copy with one stub added, which must fail.
# Exit 0 on a pass, 1 when pairs are found, 2 when the check cannot run.

set -euo pipefail
cd "$(dirname "$0")/../../.."
mode=good
if [ "${1:-}" = "--bad" ]; then
    mode=bad
fi
db=${TILE_FLOORPLAN_DB:-build/cfu_tile/2_floorplan.odb}
if [ ! -f "$db" ]; then
    echo "pin rules: FAIL, no floorplan database $db"
    exit 2
fi
set +e
PIN_RULES_DB=$db PIN_RULES_MODE=$mode openroad -exit -no_init tests/cases/pin_rules/check.tcl 2>&1 | tee build/pin_rules_$mode.log
status=${PIPESTATUS[0]}
set -e
if [ "$status" -eq 0 ] && grep -q "^pin rules: PASS" build/pin_rules_$mode.log; then
    exit 0
fi
if grep -q "^pin rules: FAIL" build/pin_rules_$mode.log; then
    exit 1
fi
echo "pin rules: FAIL, the check did not run to a verdict"
exit 2
