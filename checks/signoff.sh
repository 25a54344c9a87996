#!/usr/bin/env bash
# Whole sign-off of the routed design, the sign-off command, then our own layout and gate-level
# checks: release 1.0, or with the argument grade (or grade-1229) the 1,228.8 MHz grade and with
# grade-1106 the 1,105.92 MHz grade, each on its own database. A grade's layout check runs in the
# grade's work folder, so that it reads the grade's constraints and limits.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff
passed=0
failed=0

release="${1:-base}"
grade=""
case "$release" in
  base)
    config=signoff/kootenay_srs.toml
    name=kootenay_srs
    prefix=""
    stages=build/flow
    design=design.json
    rtl=rtl
    ;;
  grade | grade-1229)
    grade=1229
    limits=signoff/kootenay_srs_1229.limits.toml
    ;;
  grade-1106)
    grade=1106
    limits=signoff/kootenay_srs.limits.toml
    ;;
  *)
    echo "unknown release $release"
    exit 2
    ;;
esac

if [ -n "$grade" ]; then
  config="signoff/kootenay_srs_$grade.toml"
  name="kootenay_srs_$grade"
  prefix="g${grade}_"
  stages="build/g$grade/flow"
  design="build/g$grade/design.json"
  rtl=build/eco/tree/rtl
fi

step() {
  local name="$prefix$1"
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

# SIGNOFF_ARGS adds options to the sign-off command, such as --record for the first run of a
# configuration that has no row in runs/signoff.csv yet
# shellcheck disable=SC2086
step signoff signoff run "$config" -j "${SIGNOFF_JOBS:-8}" --out "build/signoff/$name" ${SIGNOFF_ARGS:-}
if [ -n "$grade" ]; then
  step layout make -C "build/g$grade/work" -f "$PWD/Makefile" check-layout CHECK_DB=build/flow/final.odb \
    CHECK_LIMITS="$limits"
else
  step layout env CHECK_DB="$stages/final.odb" make check-layout STAGES="$stages"
fi
step scan_shift make gatelevel-scan GATE_NETLIST="$stages/final.v"
step fourstate_rtl env FOURSTATE_DESIGN="$design" make fourstate
step fourstate_netlist make gatelevel-fourstate GATE_NETLIST="$stages/final.v"
step bank_latency env LATENCY_RTL="$rtl" make gatelevel-latency GATE_NETLIST="$stages/final.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
