#!/bin/bash
# Landing checks

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named step and keep its log
step() {
    local name=$1
    shift
    echo "ci: $name ..."
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

step lock signoff lock
step function_top signoff run signoff/kanyemba_cfu.toml --only lock,design,bench,mutants --out build/signoff_ci/kanyemba_cfu
step function_tile signoff run signoff/cfu_tile.toml --only lock,design,bench --out build/signoff_ci/cfu_tile
step model make model-test
step tile_place make tile-place tile-timing TILE_THREADS=8
step early_tile signoff run signoff/cfu_tile.toml --early build/cfu_tile/3_place.odb --out build/signoff_ci/cfu_tile_early
step top_synth make top-synth
step early_top signoff run signoff/kanyemba_cfu.toml --early build/kanyemba_cfu/1_synth.v --out build/signoff_ci/kanyemba_cfu_early
step floorplan_rules make check-floorplan CHECK_LEVELS=cfu_tile
step floorplan_rules_bad make check-floorplan-bad

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
    exit 1
fi
