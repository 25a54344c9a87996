#!/usr/bin/env bash
# Bank read to write latency at the bank macro pins, on the RTL and on a netlist, in Verilator
check=LATENCY
tools=(python3 yosys verilator timeout)
source "$(dirname "$0")/common.sh"
out=build/checks/bank_latency
case_folder="${LATENCY_CASE:-tests/cases/short}"
mkdir -p "$out"

# The flops need no output delay here, because Verilator orders a zero-delay clock tree itself.
run() {
  local target="$1"
  shift
  local folder="$out/$target"
  rm -rf "$folder"
  mkdir -p "$folder"
  local source="$netlist"
  [ "$target" = rtl ] && source=rtl
  python3 checks/gatelevel/bank_pins.py "$source" "$folder/bank_pins.vh" || fail "$target: bank macros not found"
  timeout 1800 verilator --binary --timing -j 3 --build-jobs 3 -O1 -Wno-fatal -Wno-lint -Wno-style \
    +define+CELL_Q_DELAY= --top-module bank_latency_tb -I"$folder" -Mdir "$folder/obj" -o sim \
    checks/gatelevel/bank_latency_tb.v "$@" models/fakeregfile_128x64.sv models/fakeram_256x128.sv \
    > "$folder/build.log" 2>&1 || { tail -n 20 "$folder/build.log"; fail "$target: Verilator build failed"; }
  timeout 600 "$folder/obj/sim" "+case=$case_folder" "+events=$folder/events.log" > "$folder/run.log" 2>&1 \
    || { tail -n 20 "$folder/run.log"; fail "$target: simulation did not finish"; }
  grep -q '^LATENCY DONE' "$folder/run.log" || { tail -n 20 "$folder/run.log"; fail "$target: bench did not finish"; }
  python3 checks/gatelevel/bank_latency.py "$folder/events.log" "$target" | tee "$folder/result.log" \
    || fail "$target: latency out of bounds or not measured"
}

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
run rtl $rtl_files models/ICGx1_ASAP7_75t_R.sv
run netlist "$netlist" "$cells"

rtl=$(sed -n 's/^bank read to write: \([0-9]*\) cycles.*/\1/p' "$out/rtl/result.log")
gates=$(sed -n 's/^bank read to write: \([0-9]*\) cycles.*/\1/p' "$out/netlist/result.log")
[ -n "$rtl" ] && [ -n "$gates" ] || fail "no count in the results"
[ "$rtl" = "$gates" ] || fail "netlist count $gates differs from the RTL count $rtl"
echo "LATENCY PASS: $gates cycles on the netlist and on the RTL, case $case_folder ($netlist)"
