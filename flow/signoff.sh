#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Sign-off run and the block's own target checks
# ============================================================================
# flow/signoff.sh [SIGNOFF_OUT]
# The sign-off run comes first, then the target checks, each after its bad
# cases. Results go to build/signoff/targets/summary.txt.
set -u
cd "$(dirname "$0")/.." || exit 1

out=${1:-build/signoff/full}
targets=build/signoff/targets
threads=${THREADS:-8}
openroad_run="openroad -no_init -exit"
mkdir -p "$targets"
summary=$targets/summary.txt
: > "$summary"
failures=0

record() {
    echo "$*" | tee -a "$summary"
}

# A bad case must fail its check, else the check itself has failed
bad_case() {
    local name=$1
    shift
    if "$@" > "$targets/$name.log" 2>&1; then
        record "FAIL  bad case $name passed its check"
        failures=$((failures + 1))
    else
        record "PASS  bad case $name fails as it must"
    fi
}

check() {
    local name=$1
    shift
    if "$@" > "$targets/$name.log" 2>&1; then
        record "PASS  $name"
    else
        record "FAIL  $name"
        failures=$((failures + 1))
    fi
    grep -E "^(PASS|FAIL|INFO|FOURSTATE) " "$targets/$name.log" | sed 's/^/      /' | tee -a "$summary"
}

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# SIGNOFF_ARGS adds flags such as --record
signoff run signoff/lsq.toml -j "$threads" ${SIGNOFF_ARGS:-} --out "$out" > "$targets/signoff.log" 2>&1
status=$?
record "signoff: $(tail -n 1 "$targets/signoff.log") (exit $status, report $out/report.json)"
[ $status -eq 0 ] || failures=$((failures + 1))

# ----------------------------------------------------------------------------
# Outline, utilization, Vt mix and hold buffers
# ----------------------------------------------------------------------------
bad_case targets_slvt_swap env CHECK_CASE=tests/cases/targets_slvt_swap.tcl $openroad_run tests/check_targets.tcl
bad_case targets_hold_buffers env CHECK_CASE=tests/cases/targets_hold_buffers.tcl $openroad_run tests/check_targets.tcl
check targets $openroad_run tests/check_targets.tcl

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# The slow corner's extracted parasitics of the sign-off run, where found,
# else the check's own default. Its INFO line names them in the summary.
spef=$(find "$out" -iname "*.spef" -path "*SS*" 2>/dev/null | head -n 1)
clock_env=(CHECK_REPORT=$targets/clock_report.txt)
[ -n "$spef" ] && clock_env+=(CHECK_SPEF=$spef)
bad_case clock_late_leaf env CHECK_CASE=tests/cases/clock_late_leaf.tcl CHECK_REPORT=$targets/clock_case.txt \
    $openroad_run tests/check_clock.tcl
check clock env "${clock_env[@]}" $openroad_run tests/check_clock.tcl

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
bad_case scan_chain_cut python3 tests/scan/scan_shift.py --case tests/cases/scan_chain_cut.txt \
    --work "${FLOW_DIR:-build/flow}/scan_case"
check scan_shift python3 tests/scan/scan_shift.py

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
# No control output may be unknown after reset; the target runs its bad case
# first
check fourstate make --no-print-directory fourstate

record "make signoff: $failures failed"
[ $failures -eq 0 ]
