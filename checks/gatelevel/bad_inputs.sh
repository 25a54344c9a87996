#!/usr/bin/env bash
# Runs each gate-level check on its bad inputs, broken copies of the netlist, and expects it to fail
# for the planted reason. Usage: bad_inputs.sh [scan|fourstate|latency ...] [netlist]
set -uo pipefail
export PYTHONDONTWRITEBYTECODE=1
cd "$(dirname "$0")/../.."
out=build/checks/gatelevel_bad
mkdir -p "$out"

checks=()
netlist=build/flow/final.v
for argument in "$@"; do
  case "$argument" in
    scan|fourstate|latency) checks+=("$argument") ;;
    *) netlist="$argument" ;;
  esac
done
[ ${#checks[@]} -gt 0 ] || checks=(scan fourstate latency)

missed=0
expect_failure() {
  local name="$1" maker="$2" script="$3" reason="$4"
  if [ ! -s "$netlist" ]; then
    echo "BAD INPUT $name: netlist $netlist missing"
    missed=$((missed + 1))
    return
  fi
  if ! python3 "$maker" "$netlist" "$out/$name.v"; then
    echo "BAD INPUT $name: bad netlist not made"
    missed=$((missed + 1))
    return
  fi
  "$script" "$out/$name.v" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q -- "$reason" "$out/$name.log"; then
    echo "BAD INPUT $name: failed as expected, exit $status:"
    grep -- "$reason" "$out/$name.log" | head -n 4 | sed 's/^/  /'
    grep ' FAIL' "$out/$name.log" | tail -n 1 | sed 's/^/  /'
  else
    echo "BAD INPUT $name: not caught (exit $status), see $out/$name.log"
    tail -n 10 "$out/$name.log" | sed 's/^/  /'
    missed=$((missed + 1))
  fi
}

for check in "${checks[@]}"; do
  case "$check" in
    scan)
      expect_failure scan_link tests/cases/gatelevel_scan_link/break_link.py \
        checks/gatelevel/scan_shift.sh "^chain  5: .*FAIL" ;;
    fourstate)
      expect_failure report_unreset tests/cases/gatelevel_report_unreset/unreset_valid.py \
        checks/gatelevel/fourstate_netlist.sh "rpt_valid=x" ;;
    latency)
      expect_failure late_write tests/cases/gatelevel_late_write/late_write.py \
        checks/gatelevel/bank_latency.sh "^bank read to write: 1[0-9] cycles (limit 9)"
      expect_failure extra_reads tests/cases/gatelevel_extra_reads/tie_read_enable.py \
        checks/gatelevel/bank_latency.sh "^  transform [AB] .* DIFFER$" ;;
  esac
done
[ "$missed" -eq 0 ]
