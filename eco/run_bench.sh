#!/bin/bash
# Bench of the protection-reserve revision
#   eco/run_bench.sh [PATCH]   check the committed cases against the generator, apply PATCH
#                              (default eco/protection_reserve.patch) to a fresh copy, build the
#                              bench and run every run that the copy's design.json lists
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
patch_file=$(realpath "${1:-eco/protection_reserve.patch}")
work=$root/build/eco/bench
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
passed=0
failed=0
failures=()

# Count one check
result() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "bench: $2 passed"
    else
        failed=$((failed + 1))
        failures+=("$2")
        echo "bench: $2 FAILED"
    fi
}

for tool in verilator python3 jq patch; do
    command -v "$tool" > /dev/null || { echo "bench: $tool not found"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/cases/base" "$work/cases/eco" "$work/cases/reserve"

# Check the base cases and the ECO case against the generator
echo "bench: regenerating the cases"
python3 model/gen_cases.py --out "$work/cases/base" > "$work/cases/base.log" 2>&1 &&
    python3 model/gen_cases.py --eco --out "$work/cases/eco" > "$work/cases/eco.log" 2>&1 &&
    python3 model/gen_cases.py --reserve --out "$work/cases/reserve" > "$work/cases/reserve.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -5 "$work"/cases/*.log
    result 1 "case generation"
else
    differ=0
    for file in "$work"/cases/base/*.hex "$work"/cases/eco/*.hex; do
        cmp -s "$file" "tests/cases/$(basename "$file")" || { echo "bench: tests/cases/$(basename "$file") is not the generator's"; differ=1; }
    done
    result $differ "committed cases equal to the generator's"

    # The reserve model at its reset value changes only the APB run's reads of 0x040
    differ=0
    for file in "$work"/cases/reserve/*.hex; do
        name=$(basename "$file")
        if ! cmp -s "$file" "tests/cases/$name" && [ "$name" != apb_commands.hex ]; then
            echo "bench: $name changes with the reserve at 127"
            differ=1
        fi
    done
    lines=$(diff "$work/cases/reserve/apb_commands.hex" tests/cases/apb_commands.hex | grep '^<' | grep -vc '^< 07000040' || true)
    [ "$lines" -eq 0 ] || { echo "bench: the reserve changes $lines lines of apb_commands.hex other than reads of 0x040"; differ=1; }
    result $differ "base runs unchanged by the reserve model at 127"
fi

# Apply the patch to a fresh copy
if ! eco/apply.sh "$work/src" "$patch_file"; then
    echo "bench: the patch does not apply, nothing built"
    exit 1
fi

# Build the bench from the copy's design.json
echo "bench: building with verilator, log in $work/build.log"
cd "$work/src"
rtl_files=$(jq -r '.files[]' design.json)
bench_files=$(jq -r '.bench.files[]' design.json)
period=$(jq -r '.clocks[0].period_ns' design.json)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 -DFUNCTIONAL \
        --x-initial unique --x-assign unique --top-module "$(jq -r '.bench.top' design.json)" \
        --Mdir "$work/obj" -o bench \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
        "$root/scripts/trace/sg13g2_slgcp_1.v" $rtl_files $bench_files > "$work/build.log" 2>&1; then
    grep -m5 "%Error" "$work/build.log"
    echo "bench: the bench does not build"
    exit 1
fi

# Run every run of the copy
mapfile -t runs < <(jq -r '.bench.plusargs[]' design.json)
echo "bench: ${#runs[@]} runs"
number=0
for plusargs in "${runs[@]}"; do
    number=$((number + 1))
    log="$work/run_$number.log"
    # shellcheck disable=SC2086
    timeout 300 "$work/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period" > "$log" 2>&1
    status=$?
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|Assertion failed|%Error" "$log"; then
        result 0 "run $number ($plusargs)"
    else
        grep -m5 "^ERROR\|Assertion failed\|%Error" "$log"
        result 1 "run $number ($plusargs), exit $status, log $log"
    fi
done

echo "bench: $passed passed, $failed failed"
for failure in "${failures[@]}"; do
    echo "bench: FAILED $failure"
done
[ "$failed" -eq 0 ]
