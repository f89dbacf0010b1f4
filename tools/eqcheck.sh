#!/bin/sh
# tools/eqcheck.sh RUN_DIR NETLIST STAGES_DIR MAC_LANES RTL_FILES..
set -u

fail() {
  echo "eqcheck.sh: $*" >&2
  exit 3
}

[ $# -ge 5 ] || fail "usage: RUN_DIR NETLIST STAGES_DIR MAC_LANES RTL_FILES.."
run_dir=$(realpath -m "$1") || fail "no run folder $1"
netlist=$(realpath -e "$2") || fail "no netlist $2"
stages=$(realpath -e "$3") || fail "no synthesis stages $3"
lanes=$4
shift 4

gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
threads=${EQCHECK_THREADS:-4}
budget=${EQCHECK_BUDGET:-1200}
command -v "$gatesyn" > /dev/null || fail "no $gatesyn"
command -v "$eqcheck" > /dev/null || fail "no $eqcheck"

[ -n "${PDK_ROOT:-}" ] || fail "no PDK_ROOT"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
for lib in $libs; do
  [ -f "$lib" ] || fail "no library $lib"
done

# eqcheck refuses a symbolic link in its path and inputs beside the job, so they go one folder down
rm -rf "$run_dir/in" "$run_dir/report.json"
mkdir -p "$run_dir/in" || fail "cannot make $run_dir/in"
cp -r "$stages" "$run_dir/in/stages" || fail "cannot copy $stages"

# the RTL ties scan_out low, so the stitched chain ends are taken off both sides
perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/^\s*output\s+\[8:0\]\s+scan_out\s*;/ wire [8:0] scan_out;/m' \
  "$netlist" > "$run_dir/in/net.v" || fail "cannot copy $netlist"
grep -q "^ wire \[8:0\] scan_out;" "$run_dir/in/net.v" || fail "no scan_out port in $netlist"

# reference
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
"$gatesyn" ref --top l2t_slice -G MAC_LANES="$lanes" $lib_flags --remove-port scan_out \
  --findings "$run_dir/in/ref.findings" -o "$run_dir/in/ref.v" "$@" > "$run_dir/ref.log" 2>&1 \
  || { tail -20 "$run_dir/ref.log"; fail "no reference"; }

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$run_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'l2t_slice'
verilog_design2_top: 'l2t_slice'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# the outer limit only catches a run that overshoots its own budget
cd "$run_dir" || fail "no $run_dir"
status=0
timeout $((budget + 300)) "$eqcheck" --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log

# a pass needs both exit 0 and the verdict in the report
if [ $status -eq 0 ] && grep -q '"verdict":"EQUIVALENT"' report.json 2> /dev/null; then
  echo "eqcheck.sh: equal"
  exit 0
fi
case $status in
  0) echo "eqcheck.sh: no verdict in $run_dir/report.json"; exit 2 ;;
  1) echo "eqcheck.sh: different, see $run_dir/run.log"; exit 1 ;;
  2|124) echo "eqcheck.sh: undecided or out of time (exit $status)"; exit 2 ;;
  *) tail -20 run.log; echo "eqcheck.sh: not run (exit $status)"; exit 3 ;;
esac
