#!/usr/bin/env bash
# Slot time and pass overhead of the patched RTL at 8 and 4 lanes, simulated in Verilator
set -euo pipefail
export PYTHONDONTWRITEBYTECODE=1
cd "$(dirname "$0")/.."

# SLOT_TIME_CASES names other cases, such as a broken copy
tree=build/eco/tree
out=build/slot_time
jobs=4
build_seconds=1800
run_seconds=1800

fail() {
  echo "SLOT_TIME FAIL: $*" >&2
  exit 1
}

for tool in python3 verilator make timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in design.json model/gen_cases.py model/srs_model.py models rtl/kootenay_srs.sv; do
  [ -e "$tree/$file" ] || fail "$tree/$file missing; make eco-tree writes the patched copy"
done

rm -rf "$out"
mkdir -p "$out"
cp -r "$tree/model" "$out/model"
if [ -n "${SLOT_TIME_CASES:-}" ]; then
  [ -d "$SLOT_TIME_CASES" ] || fail "no case folder $SLOT_TIME_CASES"
  cp -r "$SLOT_TIME_CASES" "$out/cases"
else
  python3 checks/slot_time_cases.py "$out/model" "$out/cases" > "$out/cases.log" 2>&1 \
    || { tail -n 20 "$out/cases.log"; fail "cases not generated"; }
fi

files=$(python3 -c 'import json, sys; print(" ".join(name.split("/")[-1]
  for name in json.load(open(sys.argv[1]))["files"]))' "$tree/design.json")

# Patched copy at a lane count
build() {
  local lanes="$1"
  local folder="$out/lanes$lanes"
  mkdir -p "$folder"
  cp -r "$tree/rtl" "$tree/models" "$folder/"
  sed -i -E "s/^(  parameter int LANES = )8$/\1$lanes/" "$folder/rtl/kootenay_srs.sv"
  [ "$(grep -c "^  parameter int LANES = $lanes\$" "$folder/rtl/kootenay_srs.sv")" = 1 ] \
    || fail "LANES default of the copy not set to $lanes"
  timeout "$build_seconds" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique -j "$jobs" --build-jobs "$jobs" \
    --top-module slot_time_tb -Mdir "$folder/obj" -o sim \
    "$folder"/models/*.sv $(for file in $files; do printf "%s " "$folder/rtl/$file"; done) \
    checks/slot_time_tb.sv > "$folder/build.log" 2>&1 \
    || { tail -n 20 "$folder/build.log"; fail "Verilator build at $lanes lanes failed"; }
  [ -x "$folder/obj/sim" ] || fail "no simulator at $lanes lanes"
}

# One case, in the background
run() {
  local lanes="$1" name="$2"
  local log="$out/lanes$lanes/$name.log"
  [ -d "$out/cases/$name" ] || fail "case $name missing"
  ( status=0
    timeout "$run_seconds" prlimit --core=0 "$out/lanes$lanes/obj/sim" +verilator+seed+1 \
      "+case=$out/cases/$name" > "$log" 2>&1 || status=$?
    echo "$status" > "$log.status" ) &
}

figure() {
  local lanes="$1" name="$2" key="$3"
  local log="$out/lanes$lanes/$name.log"
  local status
  status=$(cat "$log.status" 2>/dev/null || echo missing)
  [ "$status" = 0 ] || { tail -n 5 "$log" >&2; fail "$name at $lanes lanes: simulation ended with status $status"; }
  grep -q '^SLOT_TIME PASS$' "$log" || { tail -n 5 "$log" >&2; fail "$name at $lanes lanes: bench did not pass"; }
  local value
  value=$(sed -n "s/^FIGURE $key \([0-9][0-9 ]*\)$/\1/p" "$log")
  [ -n "$value" ] && [ "$(echo "$value" | wc -l)" = 1 ] || fail "$name at $lanes lanes: no $key figure"
  echo "$value"
}

build 8
build 4
run 8 windows128
run 8 empty
run 4 windows128
run 4 windows85
wait
run 4 empty
wait

# All figures before any output
for run in 8/windows128 8/empty 4/windows128 4/windows85 4/empty; do
  lanes=${run%/*}
  transform=$(figure "$lanes" "${run#*/}" transform_cycles)
  expected=$(( 9 * (1024 / lanes + 8) + 1024 / lanes + 9 ))
  [ "$transform" = "$expected" ] || fail "TRANSFORM_CYCLES $transform in run lanes$run, expected $expected"
  declare "transform$lanes=$transform"
done
for lanes in 8 4; do
  gaps=$(figure "$lanes" empty pass_gap)
  [[ "$gaps" =~ ^[0-9]+\ [0-9]+$ ]] || fail "pass_gap of run lanes$lanes/empty reads '$gaps'"
  declare "gaps$lanes=$gaps"
done
slot8=$(figure 8 windows128 slot_cycles)
slot4=$(figure 4 windows128 slot_cycles)
slot4short=$(figure 4 windows85 slot_cycles)

echo "slot, 8 lanes, 128 taps: $slot8 cycles (run lanes8/windows128)"
echo "slot, 4 lanes, 128 taps: $slot4 cycles (run lanes4/windows128)"
echo "slot, 4 lanes, 85 taps: $slot4short cycles (run lanes4/windows85)"
for lanes in 8 4; do
  transform_name="transform$lanes"
  gaps_name="gaps$lanes"
  read -r low high <<< "${!gaps_name}"
  transform=${!transform_name}
  echo "pass overhead, $lanes lanes: $low to $high cycles, 2T + $((low - 2 * transform)) to" \
    "$((high - 2 * transform)) at T = $transform (run lanes$lanes/empty)"
done
echo "SLOT_TIME PASS"
