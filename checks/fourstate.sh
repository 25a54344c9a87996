#!/usr/bin/env bash
# Four-state simulation in Icarus: RTL, or a netlist given as the first argument
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/checks/fourstate
mkdir -p "$out"

netlist="${1:-}"
if [ -z "$netlist" ]; then
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${FOURSTATE_DESIGN:-design.json}")

  # A patch is applied to a copy of the RTL, to see the check fail on a bad input
  if [ -n "${FOURSTATE_PATCH:-}" ]; then
    rm -rf "$out/patched"
    mkdir -p "$out/patched"
    cp -r rtl "$out/patched/"
    patch -d "$out/patched" -p1 < "$FOURSTATE_PATCH"
    files=$(for file in $files; do printf "%s " "$out/patched/$file"; done)
  fi
  yosys -q -l "$out/yosys.log" -p "read_slang checks/cell_stubs.sv $files --top kootenay_srs --empty-blackboxes; proc; opt_clean; write_verilog -noattr $out/design.v"
  design="$out/design.v $(yosys-config --datdir)/simlib.v models/fakeregfile_128x64.sv models/fakeram_256x128.sv models/ICGx1_ASAP7_75t_R.sv"
else
  cells="${FOURSTATE_CELLS:?set FOURSTATE_CELLS to the cell models for a netlist}"
  design="$netlist $cells models/fakeregfile_128x64.sv models/fakeram_256x128.sv"
fi

iverilog -g2012 -o "$out/sim" -s fourstate_tb checks/fourstate_tb.v $design 2>&1 | tee "$out/iverilog.log"
vvp -n "$out/sim" | tee "$out/run.log"
grep -q '^FOURSTATE PASS' "$out/run.log"
