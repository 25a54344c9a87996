#!/usr/bin/env bash
# Four-state run of a netlist in Icarus, with the generated cell models
check=FOURSTATE
tools=(python3 yosys iverilog vvp timeout)
source "$(dirname "$0")/common.sh"
FOURSTATE_CELLS="$cells" timeout 1800 checks/fourstate.sh "$netlist"
