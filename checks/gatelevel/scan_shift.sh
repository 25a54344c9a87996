#!/usr/bin/env bash
# Scan shift of a netlist in Icarus, each chain checked against its traced length and inversion
check=SCAN
tools=(python3 yosys iverilog vvp timeout)
source "$(dirname "$0")/common.sh"
out=build/checks/scan_shift
mkdir -p "$out"
rm -f "$out/chains.log" "$out/run.log"

set +e
python3 checks/gatelevel/scan_chains.py "$netlist" > "$out/chains.log"
longest=$(sed -n 's/^CHAIN [0-9]* length \([0-9]*\) .*/\1/p' "$out/chains.log" | sort -n | tail -1)
set -e

# A chain longer than the trace shows would stay unknown through the flush
iverilog -g2012 -o "$out/sim" -s scan_shift_tb checks/gatelevel/scan_shift_tb.v "$netlist" "$cells" \
  models/fakeregfile_128x64.sv models/fakeram_256x128.sv > "$out/iverilog.log" 2>&1 \
  || { tail -n 20 "$out/iverilog.log"; fail "netlist does not compile"; }
timeout 1800 vvp -n "$out/sim" "+flush=$(( ${longest:-1024} + 32 ))" > "$out/run.log" 2>&1 \
  || { tail -n 20 "$out/run.log"; fail "simulation did not finish"; }

grep '^CHAIN' "$out/chains.log" | grep -v ' length ' || true
if python3 checks/gatelevel/scan_chains.py "$netlist" "$out/run.log" | grep -v '^CHAIN' > "$out/result.log"; then
  cat "$out/result.log"
  grep -q '^SCAN PASS' "$out/run.log" || fail "no verdict in the simulation log"
  echo "SCAN PASS: 16 chains shift their pattern ($netlist)"
else
  cat "$out/result.log"
  fail "$(grep -c 'FAIL' "$out/result.log") chains wrong ($netlist)"
fi
