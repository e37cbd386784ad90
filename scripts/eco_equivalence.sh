#!/bin/bash
# barreleye_rc ECO equivalence
#   scripts/eco_equivalence.sh [GOLD [GATE]]   prove GATE (default build/barreleye_rc_eco/6_final.v) equal to
#                                              GOLD (default build/barreleye_rc_eco/1_synth.v)
set -uo pipefail
cd "$(dirname "$0")/.."
gold=${1:-build/barreleye_rc_eco/1_synth.v}
gate=${2:-build/barreleye_rc_eco/6_final.v}
work=${EQUIVALENCE_DIR:-build/barreleye_rc_eco/equivalence}
limit=${EQUIVALENCE_SECONDS:-1800}
start=$(date +%s)

fail() {
    echo "eco_equivalence: $1"
    echo "eco_equivalence: FAIL"
    exit 1
}

# Check the inputs
for tool in yosys timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
for file in "$gold" "$gate" "$library"; do
    test -s "$file" || fail "$file not found"
done
mkdir -p "$work"
rm -f "$work"/*.txt "$work"/*.log

# Model the state elements
# Every flop becomes one uninterpreted state element, named after its instance, whose clock, data (after the
# scan multiplexer) and reset are compared, and whose output is a free input shared by both netlists. Clock
# gates and SRAMs stay black boxes in the same way. This proves the netlists equal under the register
# correspondence that the ECO keeps by construction.
cat > "$work/cells.v" << 'EOF'
(* blackbox *)
module eco_state (input CLK, input D, input RESET_B, output Q);
endmodule

(* blackbox *)
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
endmodule

(* blackbox *)
module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
endmodule
EOF
for size in 1 2; do
    cat >> "$work/cells.v" << EOF

module sg13g2_dfrbpq_$size (input CLK, input D, input RESET_B, output Q);
  eco_state state (.CLK(CLK), .D(D), .RESET_B(RESET_B), .Q(Q));
endmodule

module sg13g2_dfrbp_$size (input CLK, input D, input RESET_B, output Q, output Q_N);
  eco_state state (.CLK(CLK), .D(D), .RESET_B(RESET_B), .Q(Q));
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbpq_$size (input CLK, input D, input SCD, input SCE, input RESET_B, output Q);
  eco_state state (.CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B), .Q(Q));
endmodule

module sg13g2_sdfrbp_$size (input CLK, input D, input SCD, input SCE, input RESET_B, output Q, output Q_N);
  eco_state state (.CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B), .Q(Q));
  assign Q_N = ~Q;
endmodule
EOF
done

# Name numbered flops after their output nets
# Synthesis leaves a few flops with numbered names, and the numbers differ from one synthesis to the next.
python3 - "$gold" "$gate" > "$work/renames.ys" << 'EOF' || fail "cannot read the netlists"
import re
import sys

for side, path in zip(("gold", "gate"), sys.argv[1:]):
    print(f"cd {side}")
    with open(path) as netlist:
        text = netlist.read()
    for match in re.finditer(r"\b(sg13g2_s?dfrbp\w*)\s+(_\d+_)\s*\((.*?)\);", text, re.S):
        output = re.search(r"\.Q\(\s*\\?(\S+)\s*\)", match.group(3))
        if output:
            print(f"rename {match.group(2)} flop_of_{output.group(1)}")
    print("cd ..")
EOF

# Write the Yosys script
# Scan is held off (scan_en and test_mode at 0) and the scan ports are left out of the comparison. Only ports
# are matched by name: every other name is hidden first.
{
    echo "read_verilog -noautowire $work/cells.v"
    echo "read_liberty -nooverwrite -ignore_miss_func $library"
    for sram in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist; do
        echo "read_liberty -lib $sram_dir/${sram}_slow_1p08V_125C.lib"
    done
    echo "read_verilog $gold"
    echo "rename barreleye_rc gold"
    echo "read_verilog $gate"
    echo "rename barreleye_rc gate"
    echo "script $work/renames.ys"
    echo "flatten gold gate"
    for side in gold gate; do
        echo "cd $side"
        echo "delete -port w:scan_en w:test_mode w:scan_in w:scan_out"
        echo "connect -set scan_en 1'b0"
        echo "connect -set test_mode 1'b0"
        echo "cd .."
    done
    echo "setundef -undriven -zero gold gate"
    echo "opt_clean -purge gold gate"
    echo "select -assert-none gold/t:\$_DFF* gold/t:\$_SDFF* gold/t:\$_DLATCH* gold/t:\$_SR* gate/t:\$_DFF* gate/t:\$_SDFF* gate/t:\$_DLATCH* gate/t:\$_SR*"
    echo "rename -hide gold/w:* gate/w:*"
    echo "expose -evert gold gate"
    echo "opt -full gold gate"
    echo "rename -hide gold/w:* gate/w:*"
    echo "tee -q -o $work/gold_ports.txt select -list gold/x:*"
    echo "tee -q -o $work/gate_ports.txt select -list gate/x:*"
    echo "tee -q -o $work/gold_states.txt select -list gold/t:eco_state"
    echo "miter -equiv -flatten gold gate miter"
    echo "hierarchy -top miter"
    echo "techmap"
    echo "opt -fast"
    echo "aigmap"
    echo "opt_clean -purge"
    echo "write_aiger $work/miter.aig"
} > "$work/equivalence.ys"

# Build the miter
echo "eco_equivalence: gold $gold"
echo "eco_equivalence: gate $gate"
echo "eco_equivalence: building the miter, log in $work/equivalence.log"
timeout "$limit" yosys -q -l "$work/equivalence.log" -s "$work/equivalence.ys" > /dev/null 2>&1
status=$?

# Compare the state elements and ports
if [ -s "$work/gold_ports.txt" ] && [ -s "$work/gate_ports.txt" ]; then
    sed 's|^gold/||' "$work/gold_ports.txt" | sort > "$work/gold_names.txt"
    sed 's|^gate/||' "$work/gate_ports.txt" | sort > "$work/gate_names.txt"
    only_gold=$(comm -23 "$work/gold_names.txt" "$work/gate_names.txt" | wc -l)
    only_gate=$(comm -13 "$work/gold_names.txt" "$work/gate_names.txt" | wc -l)
    echo "eco_equivalence: $(wc -l < "$work/gold_names.txt") ports and state pins in the gold netlist, $only_gold of them missing from the gate netlist, $only_gate extra there"
    comm -3 "$work/gold_names.txt" "$work/gate_names.txt" | head -10 | sed 's/^/eco_equivalence:   unmatched /'
fi
if [ "$status" -eq 124 ]; then
    fail "no miter within $limit s"
fi
if [ "$status" -ne 0 ] || [ ! -s "$work/miter.aig" ]; then
    grep -m3 "ERROR" "$work/equivalence.log" | sed 's/^/eco_equivalence: /'
    fail "the miter could not be built"
fi

# Prove the miter output constant
# The combinational equivalence checker of ABC merges equal nodes by simulation and SAT, which takes the
# 40,000-cell miter in minutes where one SAT call per output took hours.
echo "eco_equivalence: proving, log in $work/cec.log"
remaining=$(( limit - ($(date +%s) - start) ))
test "$remaining" -gt 0 || fail "no time left for the proof"
timeout "$remaining" yosys-abc -c "&r $work/miter.aig; &ps; &cec -m -v" > "$work/cec.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
sed 's/\x1b\[[0-9;]*m//g' "$work/cec.log" | grep -E "and =|Networks are" | head -5 | sed 's/^/eco_equivalence: /'
if [ "$status" -eq 124 ]; then
    fail "no result within $limit s"
fi
if [ "$status" -ne 0 ] || ! grep -q "Networks are equivalent" "$work/cec.log"; then
    fail "the netlists are not proved equal ($seconds s)"
fi
echo "eco_equivalence: proved in $seconds s"
echo "eco_equivalence: PASS"
