#!/usr/bin/env bash
# =============================================================================
# checks_selftest.sh  Own checks and flat timing on bad inputs
# =============================================================================
# Run from the repository's root by the selftest targets of scripts/checks.mk,
# as "checks_selftest.sh own", "flat" or "plan". Each case must
# fail, and fail for its own reason.
set -u
out=$SELFTEST_OUT
mkdir -p "$out"
passed=0
failed=0

# Case runner: the command must exit non-zero and print every pattern
expect_fail() {
    local name=$1 patterns=$2
    shift 2
    local log=$out/$name.log
    if "$@" >"$log" 2>&1; then
        echo "FAIL $name: passed on a bad input (log $log)"
        failed=$((failed + 1))
        return
    fi
    local pattern
    while IFS= read -r pattern; do
        if ! grep -q -e "$pattern" "$log"; then
            echo "FAIL $name: failed, but without '$pattern' (log $log)"
            failed=$((failed + 1))
            return
        fi
    done <<<"$patterns"
    echo "pass $name"
    passed=$((passed + 1))
}

own_check=(openroad -exit -no_splash -threads "${CHECK_THREADS:-1}" scripts/own_checks.tcl)
flat_run=(sta -no_splash -exit scripts/flat_timing.tcl)

fault() {
    FAULT=$1 FAULT_DB=$2 FAULT_OUT=$out/$1.odb \
        openroad -exit -no_splash scripts/check_faults.tcl >"$out/fault_$1.log" 2>&1 ||
        { echo "FAIL fault $1: could not write the faulty copy (log $out/fault_$1.log)"; exit 1; }
}

case ${1:-} in
own)
    fault slvt "$CHECK_DEC_DB"
    fault east "$CHECK_WDB_DB"
    fault south "$CHECK_WDB_DB"

    expect_fail missing_database "cannot be read" \
        env CHECK_DB="$out/none.odb" CHECK_NAMES=slvt CHECK_LIBS= "${own_check[@]}"
    expect_fail utilization "^FAIL utilization:" \
        env CHECK_DB="$CHECK_DEC_DB" CHECK_NAMES=utilization CHECK_LIBS= \
        CHECK_LIMITS="utilization_low_pct 99" "${own_check[@]}"
    expect_fail slvt "^FAIL slvt:" \
        env CHECK_DB="$out/slvt.odb" CHECK_NAMES=slvt CHECK_LIBS= "${own_check[@]}"
    expect_fail clocks "^FAIL insertion clk:
^FAIL skew clk:
^FAIL local skew clk:" \
        env CHECK_DB="$CHECK_DEC_DB" CHECK_NAMES=clocks CHECK_LIBS="$CHECK_DEC_LIBS" \
        CHECK_SDC="$CHECK_DEC_SDC" CHECK_SPEF="$CHECK_DEC_SPEF" \
        CHECK_LIMITS="insertion_wdb_dec_ps 1 skew_ps 1 local_skew_ps 0" "${own_check[@]}"
    expect_fail channels "^FAIL channels:.*misses: u_dec0-u_dec1$" \
        env CHECK_DB="$out/east.odb" CHECK_NAMES=channels CHECK_LIBS= "${own_check[@]}"
    expect_fail north "^FAIL north:.*below the midline: u_dec0" \
        env CHECK_DB="$out/south.odb" CHECK_NAMES=north CHECK_LIBS= "${own_check[@]}"
    ;;
flat)
    expect_fail flat_missing_spef "FLAT_TOP_SPEF names .* which cannot be read" \
        env FLAT_TOP_SPEF="$out/none.spef" FLAT_MODE=func FLAT_OUT="$out/flat_missing_spef.txt" "${flat_run[@]}"
    expect_fail flat_unread_spef "drivers of nets without parasitics" \
        env FLAT_TOP_SPEF="$FLAT_DEC_SPEF" FLAT_MODE=func FLAT_OUT="$out/flat_unread_spef.txt" "${flat_run[@]}"
    # A run's result with one hold miss, as the flat run writes it
    cat >"$out/func_fast.txt" <<'END'
mode func
corner fast
clock_tree_built 1
setup_wns_ps 312.4
setup_tns_ps 0.0
hold_wns_ps -3.5
hold_tns_ps -11.2
into_setup_ps 401.0
into_hold_ps 12.6
out_setup_ps 388.1
out_hold_ps -3.5
runtime_s 60
path out hold -3.5 u_dec2/lane_busy[1]$_SDFF_PN0_/QN u_cbstore/busy_q[9]$_DFF_P_/D
END
    expect_fail flat_negative_slack "^FAIL hold in func at fast" \
        python3 scripts/flat_summary.py "$out/func_fast.txt"
    ;;
plan)
    fault abut "$CHECK_DEC_PLACED"
    fault pad "$CHECK_DEC_PLACED"
    expect_fail plan_pad_on_pin_track "FAIL 0 rail segments without a via stack, 1 supply vias on macro pin tracks" \
        env CHECK_PIN_DB="$out/pad.odb" openroad -exit -no_splash scripts/check_pin_tracks.tcl
    expect_fail plan_abutting_macros "^FAIL macro spacing:.*0.000 um apart" \
        openroad -exit -no_splash -python scripts/check_plan.py "$out/abut.odb" "$CHECK_DEC_CONFIG"
    ;;
*)
    echo "usage: checks_selftest.sh own|flat|plan"
    exit 2
    ;;
esac

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
