#!/usr/bin/env bash
# runs each CI step, goes on after a failure, and ends with a count of steps passed and failed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(
  "reset-paths:make -k test-check-reset-paths check-reset-paths test-check-reset-samples check-reset-samples"
  "mutant-proof:make -k test-prove-mutant prove-mutant"
  "place:make place"
  "function:signoff run signoff/l2t_slice.toml -D layout=06_detail_place --only lock,design,bench,coverage,mutants,placement,goals --out build/signoff/l2t_slice.function"
  "design-grade:make -k test-check-design-grade check-design-grade"
  "function-150:signoff run signoff/l2t_slice_150.toml -D layout=06_detail_place --only lock,design,bench,coverage,placement,goals --out build/signoff/l2t_slice_150.function"
  "phase-coverage:make test-phase-coverage"
  "check-place:make check-place"
  "test-check-place:make test-check-place"
  "check-floorplan:make check-floorplan"
  "test-check-floorplan:make test-check-floorplan test-check-utilization"
  "equivalence:make equivalence"
  "scan-sim:make -k test-scan-sim scan-sim"
  "reset-sim:make -k test-reset-sim reset-sim"
  "early:make early"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%%:*}
  command=${step#*:}
  start=$(date +%s)
  if bash -c "$command" > "build/ci/$name.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    tail -n 25 "build/ci/$name.log"
  fi
  echo "$result $name ($(( $(date +%s) - start )) s): $command"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
