#!/bin/sh
# NETLIST SDF PORT_TIMING CORNER OUT_DIR TEST...
# the bench's reset tests on the routed netlist with the delays of one corner, with core_clk at PERIOD (7.5 ns if unset)
set -eu
netlist=$1
sdf=$2
port_timing=$3
corner=$4
out=$5
shift 5
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
period=${PERIOD:-7.5}

[ -n "${SIMULATE_SDF:-}" ] || { echo "reset sdf simulation: no simulator command in SIMULATE_SDF"; exit 1; }
for file in "$netlist" "$sdf" "$port_timing"; do
  [ -f "$file" ] || { echo "reset sdf simulation: no file $file"; exit 1; }
done
case $corner in
  slow) delays=max ;;
  fast) delays=min ;;
  *) echo "reset sdf simulation: corner $corner is neither slow nor fast"; exit 1 ;;
esac
core_arrival=$(awk '$1 == "core_clk" { print $2 }' "$port_timing")
ring_arrival=$(awk '$1 == "ring_clk" { print $2 }' "$port_timing")
[ -n "$core_arrival" ] && [ -n "$ring_arrival" ] || { echo "reset sdf simulation: no clock arrivals in $port_timing"; exit 1; }
mkdir -p "$out"

# the netlist sits inside the port timing wrapper, which takes its name
sed 's/^module l2t_slice (/module l2t_slice_routed (/' "$netlist" > "$out/netlist.v"
sed 's/^\( *(CELLTYPE "\)l2t_slice")/\1l2t_slice_routed")/' "$sdf" > "$out/netlist.sdf"
grep -q "^module l2t_slice_routed (" "$out/netlist.v" || { echo "reset sdf simulation: no module l2t_slice in $netlist"; exit 1; }

# the cells with their timing paths and checks, the SRAMs in their timed form
cat > "$out/files.f" <<FILES
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$out/netlist.v
tests/sdf/port_timing.sv
model/l2t_model_pkg.sv
tb/l2t_stimulus_pkg.sv
tb/l2t_tb.sv
FILES

result=0
for test in "$@"; do
  run=$out/$test
  start=$(date +%s)
  status=0
  $SIMULATE_SDF "$run" "$out/files.f" l2t_tb l2t_tb.dut.routed "$out/netlist.sdf" $delays \
    +test=$test +period_ns=$period +core_arrival_ns=$core_arrival +ring_arrival_ns=$ring_arrival || status=$?
  echo "reset sdf simulation: $test at the $corner corner and $period ns, simulator exit $status, $(( $(date +%s) - start )) s"
  verdict=0
  ${PYTHON_EXE:-python3} scripts/reset_sdf_check.py "$run/sim.log" "$run/checks.tsv" "$port_timing" "$test" "$corner" $status \
    "$period" > "$run/verdict.txt" || verdict=$?
  cat "$run/verdict.txt"
  [ "$verdict" -eq 0 ] || result=1
done
exit $result
