#!/bin/bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines:"
        tail -25 "$out/$name.log"
    fi
}

# Judge a sign-off run by its verdict line
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    if [ $status -ne 0 ] || ! tail -1 "$log" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"; then
        return 1
    fi
    ! grep -Eq "^FAIL " "$log"
}

# Lock, design, bench, coverage and mutants
step signoff_function signoff_step "$out/signoff_function.txt" signoff/barreleye_rc.toml \
    --only lock,design,bench,coverage,mutants --out "$out/signoff_function"

# Port trace against the first RTL release
step trace scripts/trace/run_trace.sh

# Flow through global placement, then its own checks
# Timing repair of the placement is left to make place, which CI does not run.
step global_place make global_place
step flow_checks make check CHECK_STAGE=3_1_global_place

# The antenna check of the GDS on three small layouts (pass, fail, pass), and the check of the memories'
# diodes on the placed database, which has none yet and must fail
step antenna_gds_test scripts/antenna/test_check_antenna_gds.sh "$out/antenna_cases"
step memory_diodes_fails bash -c "! CHECK_ODB=build/barreleye_rc/3_1_global_place.odb openroad -no_init -exit \
    scripts/check_memory_diodes.tcl > $out/memory_diodes_placed.txt 2>&1 && \
    grep 'check_memory_diodes: FAIL .* without a diode' $out/memory_diodes_placed.txt"

# Constraints and taps on the placed database
step signoff_early signoff_step "$out/signoff_early.txt" signoff/barreleye_rc.toml \
    --early build/barreleye_rc/3_1_global_place.odb

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
