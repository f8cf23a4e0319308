#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Shift simulation through every scan chain (Icarus)
# ============================================================================
# Usage: scripts/scan_shift.sh DATABASE.odb CHAIN_REPORT BUILD_DIR
set -euo pipefail

database=$1
chains=$2
build=$3
mkdir -p "$build"

# Netlist of the database
cat > "$build/netlist.tcl" <<TCL
read_db $database
write_verilog $build/netlist.v
TCL
openroad -no_init -exit "$build/netlist.tcl" > "$build/netlist.log" 2>&1

# Kit cell models at run time, less the scan flops that tb/trk_scan_flop.v replaces
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
awk '/^module sg13g2_sdfrbpq_[12] /{skip=1} !skip{print} /^endmodule/{skip=0}' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/cells.v"

# Chain lengths from the stitching report
plusargs=""
while read -r port out clock count rest; do
    index=${port#scan_in[}
    index=${index%]}
    plusargs="$plusargs +length$index=$count"
done < "$chains"
[ -n "$plusargs" ] || { echo "SCAN FAIL: no chains in $chains"; exit 1; }

iverilog -g2012 -DFUNCTIONAL -s trk_scan_tb -o "$build/scan.vvp" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$build/cells.v" tb/trk_scan_flop.v \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$build/netlist.v" tb/trk_scan_tb.v > "$build/compile.log" 2>&1 || {
    grep -v warning "$build/compile.log" | head -20
    echo "SCAN FAIL: does not compile"
    exit 1
}

vvp -n "$build/scan.vvp" $plusargs > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -q "^SCAN PASS" "$build/run.log"
