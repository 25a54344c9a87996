#!/usr/bin/env bash
# Reads every hand-off view back once and compares its pins with the netlist's
# ports. Usage: readback.sh [views folder], build/handoff by default.
set -uo pipefail
export PYTHONDONTWRITEBYTECODE=1
views=$(realpath -m -- "${1:-build/handoff}")
cd "$(dirname "$0")/../.."
out=build/checks/handoff
rm -rf "$out"
mkdir -p "$out"
export HANDOFF_VIEWS="$views" HANDOFF_OUT="$out" HANDOFF_PORTS="$out/ports.txt"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
python=${PYTHON_EXE:-python3}

fail() {
  echo "HANDOFF CHECK FAIL: $*"
  exit 1
}

for tool in sta openroad "$python"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
# HANDOFF_SHIFT_CORNERS names the corners of shift-mode Liberty views that
# the folder must also hold (from release 1.2, the grade's)
shift_corners=(${HANDOFF_SHIFT_CORNERS:-})
for tag in "${shift_corners[@]}"; do
  [[ "$tag" =~ ^(SS|TT|FF)$ ]] || fail "HANDOFF_SHIFT_CORNERS holds $tag, not SS, TT or FF"
done
readers=$((12 + ${#shift_corners[@]}))
for view in kootenay_srs.gds kootenay_srs.lef kootenay_srs.v kootenay_srs_physical.v \
            kootenay_srs_{SS,TT,FF}.lib kootenay_srs_{SS,TT,FF}.spef kootenay_srs_{func,shift}.sdc \
            "${shift_corners[@]/#/kootenay_srs_shift_}"; do
  [[ "$view" == *.* ]] || view="$view.lib"
  [ -s "$views/$view" ] || fail "$views/$view missing"
done

# Each reader prints one PASS or FAIL line of its own; a reader that ends
# without a PASS line has failed.
run() {
  local name="$1"
  shift
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ] && grep -q ' PASS: ' "$out/$name.log"; then
    grep ' PASS: ' "$out/$name.log"
  else
    grep ' FAIL: ' "$out/$name.log" || { echo "$name FAIL: exit $status, no verdict"; tail -n 5 "$out/$name.log"; }
    return 1
  fi
}

timing() {
  HANDOFF_READ="$2" run "$1" sta -no_init -exit checks/handoff/timing_views.tcl
}

# The netlist's ports first, since every other view is held to them
timing netlist netlist || fail "the netlist could not be read"

# Then the other views, four readers at a time
failed=0
pids=()
wait_all() {
  for pid in "${pids[@]}"; do wait "$pid" || failed=$((failed + 1)); done
  pids=()
}
for tag in SS TT FF; do
  timing "spef_$tag" "spef $tag" & pids+=($!)
done
timing physical physical & pids+=($!)
wait_all
for tag in SS TT FF; do
  timing "liberty_$tag" "liberty $tag" & pids+=($!)
done
timing sdc_func "sdc func" & pids+=($!)
wait_all
timing sdc_shift "sdc shift" & pids+=($!)
for tag in "${shift_corners[@]}"; do
  timing "liberty_shift_$tag" "liberty shift_$tag" & pids+=($!)
done
run lef openroad -threads 1 -no_init -exit checks/handoff/lef_pins.tcl & pids+=($!)
run gds "$python" checks/handoff/gds_pins.py "$views/kootenay_srs.gds" "$out/ports.txt" "$out/masters.txt" & pids+=($!)
wait_all

[ "$failed" -eq 0 ] || fail "$failed of $readers readers failed ($views)"
echo "HANDOFF CHECK PASS: $readers readers on $views"

# Liberty arcs against the block's own timing at SS, nominal, with the SDC's
# derates, and with its port drivers
for timing in nominal ocv driven; do
  HANDOFF_TIMING=$timing sta -no_init -exit checks/handoff/compare_model.tcl > "$out/compare_$timing.log" 2>&1 & pids+=($!)
done
wait_all
[ "$failed" -eq 0 ] || fail "the block's timing for the comparison did not run"
python3 checks/handoff/compare_table.py "$views/kootenay_srs_SS.lib" "$out"/compare_{nominal,ocv,driven}.log 10 \
  | tee "$out/compare.txt"
grep -q 'COMPARE FAIL' "$out/compare.txt" && fail "Liberty arcs not compared"
[ -s "$out/compare.txt" ] || fail "Liberty arcs not compared"
