#!/bin/sh
# OUT_DIR PLUSARGS...
# one run of the testbench l2t_tb on the RTL with the simulator in SIMULATE, the kit's cell and SRAM models and the
# design's files from design.json; writes OUT_DIR/sim.log and exits with the simulator's status, or 1
# where the run printed no BENCH PASS
set -eu
out=$1
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

[ -n "${SIMULATE:-}" ] || { echo "bench simulation: no simulator command in SIMULATE"; exit 1; }
mkdir -p "$out"
rm -f "$out/sim.log"

design=$(${PYTHON_EXE:-python3} -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(${PYTHON_EXE:-python3} -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  for file in $design $bench; do
    [ -f "$file" ] || { echo "bench simulation: no file $file" >&2; exit 1; }
    echo "$file"
  done
} > "$out/files.f"

status=0
$SIMULATE "$out/files.f" "$@" > "$out/sim.log" 2>&1 || status=$?
grep -E "^(phase coverage|commands behind|first events|BENCH)" "$out/sim.log" | cut -c1-200 || true
echo "bench simulation: $*, simulator exit $status"
[ "$status" -eq 0 ] || exit "$status"
grep -q "^BENCH PASS" "$out/sim.log" || exit 1
