#!/usr/bin/env bash
# Landing checks: each step is a make target or a signoff run, logged under build/ci
set -u
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        printf '%-28s PASS %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures="$failures $name"
        printf '%-28s FAIL %5d s\n' "$name" $((SECONDS - start))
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
step xprop make xprop
step elaborate make elaborate
step own-checks-fail make test-check-withdrawn test-check-floorplan test-flow-checks
signoff_step top-bench signoff/tobol_sq.toml --only lock,design,bench,mutants --out build/ci/signoff_top
signoff_step bank-bench signoff/sq_bank.toml --only lock,design,bench --out build/ci/signoff_bank
step bank-flow make sq_bank-place
signoff_step bank-early signoff/sq_bank.toml --early build/sq_bank/results/asap7/sq_bank/base/3_3_place_gp.odb --out build/ci/early_bank
step bank-floorplan make sq_bank-check-floorplan
step top-synth make tobol_sq-synth
signoff_step top-early signoff/tobol_sq.toml --early build/tobol_sq/results/asap7/tobol_sq/base/1_2_yosys.v --out build/ci/early_top
step withdrawn make check-withdrawn

if [ $failed -ne 0 ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
test $failed -eq 0
