#!/usr/bin/env bash
# Landing checks: each step is a make target or a signoff run, logged under build/ci
set -u
cd "$(dirname "$0")/.."
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# A step's verdict goes to a file, so that two chains can run side by side
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo PASS > "$log_dir/$name.result"
        printf '%-20s PASS %5d s\n' "$name" $((SECONDS - start))
    else
        echo FAIL > "$log_dir/$name.result"
        printf '%-20s FAIL %5d s\n' "$name" $((SECONDS - start))
        tail -25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# A passing --only or --early run ends SIGNOFF PARTIAL (or OPEN) and exits 0; FAIL and ERROR exit non-zero
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'set -o pipefail; signoff run "$@" 2>&1 | tee /dev/stderr | tail -1 | grep -E "^SIGNOFF (PARTIAL|OPEN)"' _ "$@"
}

step release make release
step release-check make check-release
step xprop make xprop
step elaborate make elaborate
step own-checks-fail make test-check-release test-check-withdrawn test-check-floorplan test-flow-checks test-own-checks test-scan-shift test-flat-timing test-clock-tree test-check-scan-isolation test-check-handoff

# function checks on 6 cores beside the flow on 8
(
    signoff_step top-bench signoff/tobol_sq.toml --only lock,design,bench,mutants,coverage -j 6 --out build/ci/signoff_top
    signoff_step bank-bench signoff/sq_bank.toml --only lock,design,bench,coverage -j 6 --out build/ci/signoff_bank
) &
function_chain=$!

step bank-flow make sq_bank-place NUM_CORES=8
signoff_step bank-early signoff/sq_bank.toml --early build/sq_bank/results/asap7/sq_bank/base/3_3_place_gp.odb --out build/ci/early_bank
step bank-floorplan make sq_bank-check-floorplan
step top-synth make tobol_sq-synth NUM_CORES=8
signoff_step top-early signoff/tobol_sq.toml --early build/tobol_sq/results/asap7/tobol_sq/base/1_2_yosys.v --out build/ci/early_top
step withdrawn make check-withdrawn
wait $function_chain

passed=$(grep -l PASS "$log_dir"/*.result | wc -l)
failed=$(grep -l FAIL "$log_dir"/*.result | wc -l)
if [ "$failed" -ne 0 ]; then
    echo "failed: $(grep -l FAIL "$log_dir"/*.result | xargs -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
