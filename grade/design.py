#!/usr/bin/env python3
"""Writes the design description of the 1,228.8 MHz grade (release 1.2).

It reads the description of the patched copy (release 1.1's, written by eco/tree_design.py from
design.json) and changes only its clocks and its flow entries: core_clk at 0.813 ns, and the
grade's functional-mode SDC. Usage: design.py SOURCE > TARGET
"""
import json
import sys

PERIOD_NS = 0.813
SDC = "constraints/func_1229.sdc"

design = json.load(open(sys.argv[1]))
core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(core) != 1:
    sys.exit(f"{sys.argv[1]}: {len(core)} core_clk entries")
core[0]["period_ns"] = PERIOD_NS
core[0]["target_ns"] = PERIOD_NS
if design["flow"].get("sdc") != ["constraints/func.sdc"]:
    sys.exit(f"{sys.argv[1]}: flow SDC is {design['flow'].get('sdc')}, expected constraints/func.sdc")
design["flow"]["sdc"] = [SDC]
json.dump(design, sys.stdout, indent=2)
print()
