#!/bin/bash
# Port trace of the workload run against the first RTL release
#   run_trace.sh           compare the RTL with tests/cases/release1_workload_trace.txt
#   run_trace.sh --write   rewrite that file (only when a new RTL release is declared)
set -euo pipefail
cd "$(dirname "$0")/../.."

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
reference=tests/cases/release1_workload_trace.txt
mkdir -p build/trace

# Build the bench with the harness on top
echo "trace: building"
rtl_files=$(jq -r '.files[]' design.json)
bench_files=$(jq -r '.bench.files[]' design.json)
verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -j 4 -DFUNCTIONAL \
    --top-module barreleye_rc_trace --Mdir build/trace/obj -o trace \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    scripts/trace/sg13g2_slgcp_1.v $rtl_files $bench_files scripts/trace/barreleye_rc_trace.sv \
    > build/trace/build.log 2>&1 || { tail -20 build/trace/build.log; exit 1; }

# Run the workload
echo "trace: running the workload"
build/trace/obj/trace +test=workload +period_ns=7.233 > build/trace/run.log
grep -q "^BENCH PASS" build/trace/run.log && ! grep -q "BENCH FAIL" build/trace/run.log || { tail -5 build/trace/run.log; echo "trace: workload run failed"; exit 1; }

# Write or compare the trace
if [ "${1:-}" = "--write" ]; then
    python3 scripts/trace/port_trace.py build/trace/workload.vcd --write "$reference"
else
    python3 scripts/trace/port_trace.py build/trace/workload.vcd --compare "$reference"
fi
