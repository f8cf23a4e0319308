#!/usr/bin/env bash
# ============================================================================
# bist_final.sh  Fault bench BIST run on a layout netlist
# ============================================================================
# Usage: scripts/bist_final.sh NETLIST.v BUILD_DIR [TOP CASE_FILE]
# Environment: BENCH_SOURCE, the folder of model/ and tb/ (default .)
set -euo pipefail

netlist=$1
build=$2
top=${3:-trk_fault_tb}
case_file=${4:-}
source=${BENCH_SOURCE:-.}
mkdir -p "$build"
[ -f "$netlist" ] || { echo "BIST FINAL FAIL: no netlist $netlist"; exit 1; }

# Kit cell models at run time, less the scan flops that tb/trk_scan_flop.v replaces
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
awk '/^module sg13g2_sdfrbpq_[12] /{skip=1} !skip{print} /^endmodule/{skip=0}' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/cells.v"

# Verilate, then compile without optimization and two files at a time. Each
# of the four grouped C++ files of the flat netlist takes gcc 9 to 15 GB.
start=$(date +%s)
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -DFUNCTIONAL -j 4 --top-module "$top" --Mdir "$build/obj" -o bench \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$build/cells.v" tb/trk_scan_flop.v \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$netlist" "$source/model/trk_model.sv" "$source/tb/trk_tb.sv" "$source/tb/trk_fault_tb.sv" $case_file \
    > "$build/build.log" 2>&1 &&
make -C "$build/obj" -f "V$top.mk" -j 2 OPT_FAST=-O0 OPT_SLOW=-O0 >> "$build/build.log" 2>&1 || {
    grep -i "error" "$build/build.log" | head -20
    echo "BIST FINAL FAIL: does not compile"
    exit 1
}
echo "build $(( $(date +%s) - start )) s"

# Run
start=$(date +%s)
"$build/obj/bench" +test=bist > "$build/run.log" 2>&1 || true
echo "run $(( $(date +%s) - start )) s"
grep -E "^(FIGURE|BENCH)|BIST ran|late starts|%Error" "$build/run.log" || true
grep -q "^BENCH PASS" "$build/run.log" && ! grep -qE "BENCH FAIL|%Error" "$build/run.log"
