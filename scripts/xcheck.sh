#!/usr/bin/env bash
# ============================================================================
# xcheck.sh  Four-state reset check of control outputs (Icarus)
# ============================================================================
# Usage: scripts/xcheck.sh [SOURCE_ROOT] [BUILD_DIR]
set -euo pipefail

root=${1:-.}
build=${2:-build/xcheck}
mkdir -p "$build"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Kit models: clock gate cell and both SRAM macros
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

sources=""
for file in $files; do
    sources="$sources $root/$file"
done

iverilog -g2012 -DFUNCTIONAL -s trk_xcheck_tb -o "$build/xcheck.vvp" \
    $models $sources "$root/tb/trk_xcheck_tb.v" 2> "$build/compile.log" || {
    cat "$build/compile.log"
    echo "XCHECK FAIL: does not compile"
    exit 1
}

vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -q "^XCHECK PASS" "$build/run.log"
