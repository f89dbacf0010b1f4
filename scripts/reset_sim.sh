#!/bin/sh
# a file given after OUT_DIR replaces the design file of the same name
set -eu
out=$1
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

[ -n "${SIMULATE:-}" ] || { echo "reset simulation: no simulator command in SIMULATE"; exit 1; }
mkdir -p "$out"
rm -f "$out/sim.log"

design=$(${PYTHON_EXE:-python3} -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  for file in $design; do
    for replacement in "$@"; do
      [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
    done
    [ -f "$file" ] || { echo "reset simulation: no file $file" >&2; exit 1; }
    echo "$file"
  done
  echo "tests/reset/reset_tb.sv"
} > "$out/files.f"

status=0
$SIMULATE "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"

# all three resets must report
passed=$(grep -c "every control signal known" "$out/sim.log" || true)
echo "reset simulation: simulator exit $status, $passed of 3 resets passed"
[ "$status" -eq 0 ] && [ "$passed" -eq 3 ]
