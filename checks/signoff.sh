#!/usr/bin/env bash
# Whole sign-off of the routed design: the sign-off command, then our own layout and gate-level checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff
passed=0
failed=0

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "build/signoff/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), see build/signoff/$name.log"
  fi
  tail -n 3 "build/signoff/$name.log"
}

step signoff signoff run signoff/kootenay_srs.toml -j "${SIGNOFF_JOBS:-8}" --out build/signoff/kootenay_srs
step layout make check-layout
step scan_shift make gatelevel-scan
step fourstate_rtl make fourstate
step fourstate_netlist make gatelevel-fourstate
step bank_latency make gatelevel-latency

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
