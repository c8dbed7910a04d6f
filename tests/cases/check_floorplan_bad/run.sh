#!/bin/bash
# Floorplan check on a damaged level

cd "$(dirname "$0")/../../.."
level=${1:-cfu_tile}
if [ "$level" = cfu_tile ]; then
    source_odb=${CHECK_TILE_ODB:-build/cfu_tile/3_place.odb}
    damage=damage_tile.tcl
    expected=expected_failures_tile.txt
else
    source_odb=${CHECK_TOP_ODB:-build/kanyemba_cfu/3_place.odb}
    damage=damage_top.tcl
    expected=expected_failures_top.txt
fi
floorplan_odb=${CHECK_TILE_FLOORPLAN_ODB:-build/cfu_tile/2_floorplan.odb}
work=${CHECK_BUILD:-build/check}/bad_$level
threads=${CHECK_THREADS:-2}
case_dir=tests/cases/check_floorplan_bad
mkdir -p "$work"
rm -f "$work/3_place.odb"

# Damage a copy of the placed level
echo "bad case: damaging a copy of $source_odb"
if ! DAMAGE_INPUT=$source_odb DAMAGE_OUTPUT=$work/3_place.odb \
    openroad -exit -no_init -threads "$threads" $case_dir/$damage >"$work/damage.log" 2>&1; then
    echo "bad case: FAILED, the damage script did not run:"
    tail -n 20 "$work/damage.log"
    exit 1
fi
grep "^damage:" "$work/damage.log"

# Run the check, which must fail
echo "bad case: checking $work/3_place.odb"
CHECK_LEVEL=$level CHECK_ODB=$work/3_place.odb CHECK_FLOORPLAN_ODB=$floorplan_odb \
    openroad -exit -no_init -threads "$threads" scripts/check_floorplan.tcl >"$work/check.log" 2>&1
status=$?
grep -E "^(check|rule):|^FLOORPLAN CHECK" "$work/check.log"
if [ $status -eq 0 ]; then
    echo "bad case: FAILED, the check passed a damaged database"
    exit 1
fi

# Require each damaged rule to be among the failures
missing=0
while read -r name; do
    if grep -F "rule: $name" "$work/check.log" | grep -q "FAIL$"; then
        echo "bad case: rule '$name' failed as expected"
    else
        echo "bad case: rule '$name' did not fail"
        missing=$((missing + 1))
    fi
done <$case_dir/$expected
if [ $missing -ne 0 ] || ! grep -q "^FLOORPLAN CHECK FAIL$" "$work/check.log"; then
    echo "bad case: FAILED"
    exit 1
fi
echo "bad case: passed, the check exits $status on the damaged $level"
