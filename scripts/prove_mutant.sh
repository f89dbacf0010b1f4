#!/bin/sh
# proves an RTL module equal to its mutated copy at every output, from reset, by temporal induction
set -eu
patch_file=$1
out=$2
steps=${MUTANT_STEPS:-200}
budget=${MUTANT_BUDGET:-900}

file=$(sed -n 's#^+++ b/\([^[:space:]]*\).*#\1#p' "$patch_file" | head -n 1)
[ -f "$file" ] || { echo "mutant proof: no design file named in $patch_file"; exit 1; }
module=$(basename "$file" .sv)
mkdir -p "$out"
out=$(cd "$out" && pwd -P)
rm -f "$out/proof.log"

# mutated copy, renamed so that both modules can be read together
# patch refuses an output path through a symbolic link, so the real path is used
patch -s -o "$out/mutated.sv" "$file" < "$patch_file"
sed -i "s/^module $module\b/module ${module}_mutated/" "$out/mutated.sv"
grep -q "^module ${module}_mutated\b" "$out/mutated.sv" || { echo "mutant proof: module $module not found"; exit 1; }
if cmp -s "$file" "$out/mutated.sv"; then echo "mutant proof: the patch changed nothing"; exit 1; fi

# every register must reset asynchronously to zero, so that the zero start state is the reset state.
# with -tempinduct, a -set-at on the reset input hid the counterexample of an observable mutant,
# so the start state is given by the init values alone.
cat > "$out/proof.ys" <<YOSYS
read_slang --top $module --top ${module}_mutated $file $out/mutated.sv
proc
opt_dff -nodffe -nosdff
select -assert-none t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre t:\$dlatch t:\$adlatch t:\$mem* t:\$mem_v2
select -assert-min 1 t:\$adff t:\$adffe
select -assert-none t:\$adff t:\$adffe %u r:ARST_VALUE<1 %d
async2sync
miter -equiv -flatten -make_outputs $module ${module}_mutated miter
hierarchy -top miter
opt_clean
sat -verify -tempinduct -prove trigger 0 -set-init-zero -maxsteps $steps -timeout $budget miter
YOSYS

status=0
timeout "$budget" yosys -q -l "$out/proof.log" "$out/proof.ys" > /dev/null 2>&1 || status=$?
grep -E "^(Base case|Induction step) .*(proven|failed)|model found|Reached maximum|^ERROR" "$out/proof.log" | tail -n 4 || true

if [ "$status" -eq 0 ] && grep -q "^Induction step proven: SUCCESS!" "$out/proof.log"; then
  length=$(( $(grep -c "^Induction step failed" "$out/proof.log") + 1 ))
  echo "mutant proof: PASS, $module equal to its mutated copy from reset, induction length $length"
  exit 0
fi
if grep -q "model found for base case: FAIL" "$out/proof.log"; then
  echo "mutant proof: FAIL, the mutation is observable at the outputs of $module (counterexample in $out/proof.log)"
elif [ "$status" -eq 124 ] || grep -q "Reached maximum number of time steps" "$out/proof.log"; then
  echo "mutant proof: FAIL, undecided after $steps steps or $budget s"
else
  echo "mutant proof: FAIL, no result (yosys exit $status, see $out/proof.log)"
fi
exit 1
