#!/usr/bin/env bash
# Continuous-integration steps; prints one line per step and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

step lock signoff lock
step schedule python3 model/check_schedule.py
step vectors python3 model/gen_cases.py --check
step fourstate checks/fourstate.sh
step signoff_function signoff run signoff/kootenay_srs.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/signoff_function
step flow_to_placement make ci-flow
step signoff_early signoff run signoff/kootenay_srs.toml --early build/flow/place.odb -j 8 --out build/ci/signoff_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
