#!/bin/bash
# Mutants of the protection-reserve logic against the ECO run
#   eco/run_mutants.sh [TEST]   apply eco/protection_reserve.patch to a fresh copy, then build and run
#                               +test=TEST (default eco_reserve) once unchanged and once for each
#                               mutant listed below
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
work=$root/build/eco/mutants
test_name=${1:-eco_reserve}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Mutants: name, file, text of the patched line, its mutated text
mutants=$(cat <<'LIST'
compare_below	rtl/rc_eligibility.sv	(middle <= threshold)	(middle < threshold)
compare_above	rtl/rc_eligibility.sv	(middle <= threshold)	(middle > threshold)
compare_plus_one	rtl/rc_eligibility.sv	(middle <= threshold)	(middle <= threshold + 7'd1)
flag_inverted	rtl/rc_eligibility.sv	protection | (middle	!protection | (middle
flag_ignored	rtl/rc_eligibility.sv	allowed = protection | 	allowed = 
threshold_ignored	rtl/rc_eligibility.sv	free_input[slot] & allowed	free_input[slot]
middle_by_lane	rtl/rc_eligibility.sv	7'(LANES * slot + LANE)	7'((128 / LANES) * LANE + slot)
flag_bit_60	rtl/barreleye_rc.sv	slot_flags[started_slot][4]	slot_flags[started_slot][3]
flag_other_slot	rtl/barreleye_rc.sv	slot_flags[started_slot][4]	slot_flags[!started_slot][4]
reset_zero	rtl/rc_registers.sv	threshold         <= 7'd127	threshold         <= 7'd0
reset_126	rtl/rc_registers.sv	threshold         <= 7'd127	threshold         <= 7'd126
write_any_address	rtl/rc_registers.sv	register_write & (command_address == ADDRESS_THRESHOLD)	register_write
address_044	rtl/rc_registers.sv	ADDRESS_THRESHOLD       = 10'h010	ADDRESS_THRESHOLD       = 10'h011
read_zero	rtl/rc_registers.sv	read_value = {25'd0, threshold}	read_value = 32'd0
write_data_shifted	rtl/rc_registers.sv	threshold <= command_data[6:0]	threshold <= command_data[7:1]
load_in_request	rtl/rc_registers.sv	(threshold_write | threshold_pending) & engine_free	threshold_write | threshold_pending
load_when_busy	rtl/rc_registers.sv	(threshold_write | threshold_pending) & engine_free	(threshold_write | threshold_pending) & !engine_free
access_not_held	rtl/rc_registers.sv	(bridge_req_valid | threshold_pending)	bridge_req_valid
pending_kept	rtl/rc_registers.sv	(threshold_write | threshold_pending) & !engine_free;	threshold_write | threshold_pending;
LIST
)

for tool in verilator python3 jq patch; do
    command -v "$tool" > /dev/null || { echo "mutants: $tool not found"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
eco/apply.sh "$work/src" > "$work/apply.log" 2>&1 || { cat "$work/apply.log"; echo "mutants: the patch does not apply"; exit 1; }
cd "$work/src"
rtl_files=$(jq -r '.files[]' design.json)
bench_files=$(jq -r '.bench.files[]' design.json)
period=$(jq -r '.clocks[0].period_ns' design.json)

# Build and run the ECO run; 0 pass, 1 fail, 2 no build
build_and_run() {
    local name=$1
    rm -rf "$work/obj"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 -DFUNCTIONAL \
        --x-initial unique --x-assign unique --top-module "$(jq -r '.bench.top' design.json)" \
        --Mdir "$work/obj" -o bench \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
        "$root/scripts/trace/sg13g2_slgcp_1.v" $rtl_files $bench_files > "$work/$name.build.log" 2>&1 || return 2
    timeout 300 "$work/obj/bench" +verilator+seed+1 "+test=$test_name" "+period_ns=$period" > "$work/$name.log" 2>&1
    local status=$?
    [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$work/$name.log" | tail -1)" = "BENCH PASS" ] &&
        ! grep -qE "BENCH FAIL|Assertion failed|%Error" "$work/$name.log"
}

# Check that the unchanged copy passes
echo "mutants: building and running +test=$test_name on the unchanged copy"
build_and_run unchanged
status=$?
if [ $status -ne 0 ]; then
    echo "mutants: the unchanged copy does not pass (status $status), see $work/unchanged.log"
    exit 1
fi

killed=0
survived=0
broken=0
survivors=()
total=$(grep -c . <<< "$mutants")
number=0
while IFS=$'\t' read -r name file old new; do
    number=$((number + 1))

    # Change exactly one place
    cp "$file" "$work/original"
    if ! python3 -c '
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("found %d times" % text.count(old))
open(path, "w").write(text.replace(old, new))
' "$file" "$old" "$new"; then
        echo "mutants: $number/$total $name: text not found once in $file"
        broken=$((broken + 1))
        continue
    fi

    build_and_run "$name"
    status=$?
    cp "$work/original" "$file"
    case $status in
        0) survived=$((survived + 1)); survivors+=("$name"); echo "mutants: $number/$total $name SURVIVED" ;;
        1) killed=$((killed + 1)); echo "mutants: $number/$total $name killed: $(grep -m1 -E '^ERROR|Assertion failed|%Error' "$work/$name.log" | cut -c1-150)" ;;
        *) broken=$((broken + 1)); echo "mutants: $number/$total $name does not build, see $work/$name.build.log" ;;
    esac
done <<< "$mutants"

echo "mutants: $killed of $total killed, $survived survived, $broken not run"
for name in "${survivors[@]}"; do
    echo "mutants: survivor $name"
done
[ "$killed" -eq "$total" ]
