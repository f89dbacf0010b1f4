#!/bin/sh
set -eu
netlist=$1
out=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

[ -n "${SIMULATE:-}" ] || { echo "scan shift: no simulator command in SIMULATE"; exit 1; }
[ -f "$netlist" ] || { echo "scan shift: no netlist $netlist"; exit 1; }
mkdir -p "$out"
rm -f "$out/sim.log"

# chain lengths from the SCD connections
${PYTHON_EXE:-python3} scripts/scan_chains.py "$netlist" "$out/chains.svh" "$out/chains.txt"

cat > "$out/files.f" <<FILES
+define+FUNCTIONAL
+incdir+$out
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$netlist
tests/scan/scan_shift_tb.sv
FILES

status=0
$SIMULATE "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"

# every chain and every SRAM must report
chains=$(grep -c "bits shifted through" "$out/sim.log" || true)
srams=$(grep -c "^SRAM .*: unchanged" "$out/sim.log" || true)
echo "scan shift: simulator exit $status, $chains of 9 chains and $srams of 7 SRAMs passed"
[ "$status" -eq 0 ] && [ "$chains" -eq 9 ] && [ "$srams" -eq 7 ]
