#!/usr/bin/env bash
# Bank reads and read to write latency at the bank macro pins, on the RTL and on a netlist, in Verilator
check=LATENCY
tools=(python3 yosys verilator timeout)

# LATENCY_TARGETS=rtl runs the RTL half alone, which needs no netlist. LATENCY_RTL names another
# folder of the RTL's files, such as a broken copy.
targets="${LATENCY_TARGETS:-rtl netlist}"
[[ " $targets " == *" netlist "* ]] || netlist_unused=1
rtl_folder=rtl
[ -z "${LATENCY_RTL:-}" ] || rtl_folder=$(realpath -m -- "$LATENCY_RTL")
source "$(dirname "$0")/common.sh"
out=build/checks/bank_latency
case_folder="${LATENCY_CASE:-tests/cases/short}"
jobs="${LATENCY_JOBS:-3}"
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
  timeout 1800 verilator --binary --timing -j "$jobs" --build-jobs "$jobs" -O1 -Wno-fatal -Wno-lint -Wno-style \
    +define+CELL_Q_DELAY= --top-module bank_latency_tb -I"$folder" -Mdir "$folder/obj" -o sim \
    checks/gatelevel/bank_latency_tb.v "$@" models/fakeregfile_128x64.sv models/fakeram_256x128.sv \
    > "$folder/build.log" 2>&1 || { tail -n 20 "$folder/build.log"; fail "$target: Verilator build failed"; }
  timeout 600 "$folder/obj/sim" "+case=$case_folder" "+events=$folder/events.log" > "$folder/run.log" 2>&1 \
    || { tail -n 20 "$folder/run.log"; fail "$target: simulation did not finish"; }
  grep -q '^LATENCY DONE' "$folder/run.log" || { tail -n 20 "$folder/run.log"; fail "$target: bench did not finish"; }
  python3 checks/gatelevel/bank_latency.py "$folder/events.log" "$target" "$case_folder" | tee "$folder/result.log" \
    || fail "$target: latency or read count out of bounds, or not measured"
}

rtl_files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name.split("/")[-1]
  for name in json.load(open("design.json"))["files"]))' "$rtl_folder")
for target in $targets; do
  case "$target" in
    rtl) run rtl $rtl_files models/ICGx1_ASAP7_75t_R.sv ;;
    netlist) run netlist "$netlist" "$cells" ;;
    *) fail "unknown target $target" ;;
  esac
done

measured() {
  sed -n "s/^$2: \(.*\)/\1/p" "$out/$1/result.log"
}

if [ "$targets" = rtl ]; then
  echo "LATENCY PASS: read to write $(measured rtl 'bank read to write'), reads per transform and bank"\
    "$(measured rtl 'bank reads per transform') as scheduled, on the RTL alone ($rtl_folder), case $case_folder;"\
    "no netlist run"
  exit 0
fi
[[ " $targets " == *" rtl "* ]] || fail "no RTL run to compare the netlist with"
for figure in 'bank read to write' 'bank reads per transform'; do
  rtl=$(measured rtl "$figure")
  gates=$(measured netlist "$figure")
  [ -n "$rtl" ] && [ -n "$gates" ] || fail "no $figure figure in the results"
  [ "$rtl" = "$gates" ] || fail "netlist $figure ($gates) differs from the RTL ($rtl)"
done
echo "LATENCY PASS: read to write $(measured netlist 'bank read to write'), reads per transform and bank"\
  "$(measured netlist 'bank reads per transform') as scheduled, on the netlist and on the RTL, case $case_folder"\
  "($netlist)"
