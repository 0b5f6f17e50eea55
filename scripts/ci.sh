#!/usr/bin/env bash
# =============================================================================
# ci.sh  Checks run on every landing
# =============================================================================
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out/result"

# Step runner: each step leaves its log and a result file
step() {
    local name=$1
    shift
    if "$@" >"$out/$name.log" 2>&1; then
        echo pass >"$out/result/$name"
    else
        echo fail >"$out/result/$name"
    fi
}

# A sign-off run passes only on a PARTIAL verdict with exit 0
signoff_partial() {
    local folder=${@: -1}
    signoff run "$@" -j 4
    local status=$?
    [ "$status" -eq 0 ] && grep -q '"verdict": *"PARTIAL"' "$folder/report.json"
}

# Function at both levels, beside the flow
function_checks() {
    step signoff_wdb_function signoff_partial signoff/wdb.toml --only lock,design,bench,mutants,coverage --out "$out/signoff/wdb"
    step signoff_wdb_dec_function signoff_partial signoff/wdb_dec.toml --only lock,design,bench,mutants,coverage --out "$out/signoff/wdb_dec"
}

# Partition through global placement, then the top's constraints on its netlist
flow_checks() {
    step wdb_dec_place make ci-place
    step wdb_dec_plan make check-plan
    step wdb_dec_plan_selftest make check-plan-selftest
    # The placed partition here; make signoff simulates the final databases
    step wdb_dec_scan_sim make scan-sim-dec SCAN_DEC_ODB=build/wdb_dec/place.odb
    step signoff_wdb_dec_early signoff_partial signoff/wdb_dec.toml --early build/wdb_dec/place.odb --out "$out/early/wdb_dec"
    step wdb_synth make build/wdb/partition/wdb_dec.lef wdb-synth
    step signoff_wdb_early signoff_partial signoff/wdb.toml --early build/wdb/results/asap7/wdb/base/1_2_yosys.v -D dec_views=build/wdb/partition --out "$out/early/wdb"
    step clamp_proof make clamp-proof
    step xsim_reset make xsim-reset
    step xsim_power make xsim-power
}

# Model and cases
step model_selftest python3 -m unittest discover -s model -p "test_*.py"
step cases_current bash -c "python3 model/gen_cases.py --out $out/cases && diff -r -q tests/cases $out/cases"

function_checks &
flow_checks &
wait

# Summary
passed=0
failed=0
for result in "$out"/result/*; do
    name=$(basename "$result")
    if [ "$(cat "$result")" = pass ]; then
        passed=$((passed + 1))
        echo "pass  $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (last lines of $out/$name.log)"
        tail -n 25 "$out/$name.log" | sed 's/^/      /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -ge 14 ]
