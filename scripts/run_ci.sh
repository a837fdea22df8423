#!/bin/bash
# Runs the CI steps in order, keeps going after a failure, and ends with a count.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures:|bench |check )' "build/ci/$name.log" | head -n 40
}

step model make model-test eco-model-test eco12-model-test eco15-model-test
step vectors make vectors
step signoff make signoff-ci
step column-eight make column8-short
step flow make placed
step equivalence make equiv equiv-placed
step early make early
step floorplan make check-floorplan check-floorplan-cases
step clock-report-case make check-clock-report-case
step scan-shift make scan-shift scan-shift-cases
step reset-check make x-check x-check-cases
step abutment-cases make check-abutment-cases check-handoff-cases check-eco-start-cases \
  check-eco12-start-cases check-eco15-start-cases
step unit-faults make contracts contracts-1-2 check-contracts-push-write-cases fault-proofs column-scan-unread check-column-scan-unread-cases

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
