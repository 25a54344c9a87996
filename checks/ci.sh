#!/usr/bin/env bash
# Continuous-integration steps; prints one line per step as it ends, then the
# last lines of each failed step's log and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result build/ci/*.log

# Cores
# Three groups run side by side on the machine's 15 cores. The function
# group keeps 8 from start to end: the patched copy's whole function sign-off
# (lock, design, bench, mutants, coverage) in the 1,105.92 MHz grade's
# configuration, then release 1.0's lock, design and bench. Release 1.0's
# mutants and coverage run in its sign-off (make signoff), not here: its RTL
# and bench are the patched copy's less the patch, and with them CI took over
# its 20-minute aim on this machine (runs/ci_time.rst). The flow gets 7. The
# short checks share the flow's cores while synthesis runs on one. After
# placement the three gates take one core each and the early sign-off the
# other 4. The 1,228.8 MHz grade's bench then takes the flow's cores, once the
# patched copy exists.
function_cores=8
flow_cores=7
early_cores=4

steps=(lock schedule vectors fourstate grade_1106_config grade_config eco_tree grade_1106_design
  signoff_function_1106 signoff_bench flow_to_placement placement_gates signoff_early grade_design grade_bench)

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee "build/ci/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee "build/ci/$name.result"
    return 1
  fi
}

# Short checks
(
  step lock signoff lock
  step schedule python3 model/check_schedule.py
  step vectors python3 model/gen_cases.py --check
  step fourstate checks/fourstate.sh
  step grade_1106_config python3 grade/signoff_config.py --check 1106
  step grade_config bash -c 'python3 grade/sdc.py --check && python3 grade/signoff_config.py --check 1229'
) &

# Function: the patched copy in full at 904 ps, then 1.0's bench
(
  if step eco_tree make eco-tree && step grade_1106_design make build/g1106/design.json; then
    step signoff_function_1106 signoff run signoff/kootenay_srs_1106.toml --only lock,design,bench,mutants,coverage \
      -j "$function_cores" --out build/ci/signoff_function_1106
  else
    for name in grade_1106_design signoff_function_1106; do
      [ -f "build/ci/$name.result" ] || echo "FAIL $name (not run, the patched copy or its 904 ps description failed)" | tee "build/ci/$name.result"
    done
  fi
  step signoff_bench signoff run signoff/kootenay_srs.toml --only lock,design,bench \
    -j "$function_cores" --out build/ci/signoff_bench
) &

# Flow to placement, then its gates beside the early sign-off
(
  if step flow_to_placement make NUM_CORES="$flow_cores" ci-place; then
    step placement_gates make NUM_CORES="$flow_cores" ci-checks &
    step signoff_early signoff run signoff/kootenay_srs.toml --early build/flow/place.odb \
      -j "$early_cores" --out build/ci/signoff_early &
    wait
  else
    for name in placement_gates signoff_early; do
      echo "FAIL $name (not run, flow_to_placement failed)" | tee "build/ci/$name.result"
    done
  fi
  # The 1,228.8 MHz grade: its design description from the patched copy, once
  # the function group has built that and the 1106 grade's description, then
  # lock, design and the bench at 813 ps on the flow's cores (its mutants and
  # coverage run in its sign-off). Waiting for the second keeps two makes off
  # the patched copy's stamp at once.
  while [ ! -f build/ci/grade_1106_design.result ]; do sleep 5; done
  if grep -q '^PASS' build/ci/eco_tree.result && step grade_design make build/g1229/design.json; then
    step grade_bench signoff run signoff/kootenay_srs_1229.toml --only lock,design,bench \
      -j "$flow_cores" --out build/ci/grade_bench
  else
    for name in grade_design grade_bench; do
      [ -f "build/ci/$name.result" ] || echo "FAIL $name (not run, the patched copy or its description failed)" | tee "build/ci/$name.result"
    done
  fi
) &

wait

# Count
# A step without a result line counts as failed, so a group that dies
# unreported still fails CI.
passed=0
failed=0
for name in "${steps[@]}"; do
  if grep -q '^PASS' "build/ci/$name.result" 2>/dev/null; then
    passed=$((passed + 1))
    continue
  fi
  failed=$((failed + 1))
  if [ ! -f "build/ci/$name.result" ]; then
    echo "FAIL $name (no result)"
  fi
  # The gates' output comes in the order in which they end, so a failed
  # gate's FAIL lines can lie above the last lines and are printed first.
  if [ -s "build/ci/$name.log" ]; then
    echo "FAIL lines and last lines of build/ci/$name.log:"
    head -n -25 "build/ci/$name.log" | grep -m 20 '^FAIL'
    tail -n 25 "build/ci/$name.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
