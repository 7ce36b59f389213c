#!/usr/bin/env bash
# Project checks

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build

passed=0
failed=0
step() {
  local name="$1"
  shift
  echo "check: $name"
  local start=$SECONDS
  if "$@" > "build/ci-$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "check: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "check: $name FAILED in $((SECONDS - start)) s, last lines:"
    tail -n 40 "build/ci-$name.log"
  fi
}

step model make model-test
step cases make cases-check
step eco-model make eco-model-test
step xcheck make xcheck
step eco-xcheck make eco-xcheck
step function signoff run signoff/anguilla_occ.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step eco-function make eco-bench
step place make ci-place
step early make early
step floorplan make check-floorplan
step scan make scan-flush DB=build/flow/results/ihp-sg13g2/anguilla_occ/ci/3_3_place_gp.odb
step pins make check-pins DB=build/flow/results/ihp-sg13g2/anguilla_occ/ci/3_3_place_gp.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
