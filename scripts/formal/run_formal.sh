#!/bin/bash
# Proof of the walk_slot_started mutant
#   run_formal.sh                              the surviving mutant: bank 0, write-decision copy, stuck at 0
#   run_formal.sh --bank B --copy C --stuck V  another stuck walk_slot_started in the same recheck
set -uo pipefail
cd "$(dirname "$0")/../.."

bank=0
copy=1
stuck=0
while [ $# -gt 0 ]; do
    case $1 in
        --bank) bank=$2; shift 2 ;;
        --copy) copy=$2; shift 2 ;;
        --stuck) stuck=$2; shift 2 ;;
        *) echo "formal: unknown option $1"; echo "FORMAL FAIL"; exit 2 ;;
    esac
done

out=build/formal
rtl=rtl/rc_map_manager.sv
recheck_line='            if (recheck & !walk_slot_started) begin'
write_go_line='    assign write_go     = deciding & decision_write;'

# Stop with a failure verdict
fail() {
    echo "formal: $1"
    echo "FORMAL FAIL"
    exit 1
}

# Check the tools
for tool in sby yosys yosys-abc z3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

rm -rf "$out"
mkdir -p "$out"

# Patch the mutant into a copy
# The recheck and write_go lines must each appear once, or the patches
# would miss the mutant.
[ "$(grep -cxF "$recheck_line" $rtl)" = 1 ] || fail "the recheck line is not found once in $rtl"
[ "$(grep -cxF "$write_go_line" $rtl)" = 1 ] || fail "the write_go line is not found once in $rtl"
echo "formal: mutant walk_slot_started stuck at $stuck in bank $bank, outcome copy $copy"
sed -e 's/^module rc_map_manager\b/module rc_map_manager_mutant/' \
    -e "s/^            if (recheck & !walk_slot_started) begin\$/            if (recheck \& !(((bank == $bank) \& (outcome == $copy)) ? 1'b$stuck : walk_slot_started)) begin/" \
    $rtl > $out/rc_map_manager_mutant.sv
[ "$(diff $rtl $out/rc_map_manager_mutant.sv | grep -c '^>')" = 2 ] || fail "the mutant patch did not apply"

# Add the lemma to a copy of the original as an assumption
sed "/^    assign write_go     = deciding & decision_write;\$/a\\    always_comb assume (!(write_go \& recheck \& walk_slot_started));" \
    $rtl > $out/rc_map_manager_step.sv
[ "$(diff $rtl $out/rc_map_manager_step.sv | grep -c '^>')" = 1 ] || fail "the assumption patch did not apply"

# Prove the lemma on the engine, registers and map manager
echo "formal: lemma, k-induction on smtbmc z3"
start=$SECONDS
(cd formal && timeout 1200 sby -f -d ../$out/lemma walk_slot_started.sby) > $out/lemma.log 2>&1
status=$?
echo "formal: lemma finished in $((SECONDS - start)) s"
tail -1 $out/lemma.log | grep -q "DONE (PASS, rc=0)" && [ $status = 0 ] \
    || { grep -E "summary|Assert failed" $out/lemma.log | tail -8; fail "lemma not proved (exit $status, see $out/lemma.log)"; }

# Prove that the mutant steps like the original wherever the lemma holds
echo "formal: one-cycle miter, yosys sat"
start=$SECONDS
timeout 1200 yosys -q -l $out/step.log -s formal/walk_slot_started_step.ys > /dev/null 2>&1
status=$?
echo "formal: miter finished in $((SECONDS - start)) s"
[ $status = 0 ] && grep -q "SAT proof finished - no model found: SUCCESS!" $out/step.log \
    || fail "mutant differs from the original (exit $status, see $out/step.log)"

echo "formal: the mutant changes no output"
echo "FORMAL PASS"
