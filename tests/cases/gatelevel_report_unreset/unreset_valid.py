#!/usr/bin/env python3
"""Copies a netlist in which the flop behind rpt_valid keeps its power-up state."""
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "checks" / "gatelevel"))
from netlist import Netlist, plain, written  # noqa: E402


def main():
    netlist = Netlist(sys.argv[1])
    net = "rpt_valid"
    for _ in range(16):
        driver = netlist.driver(net)
        if driver is None or driver[0] == "assign":
            sys.exit(f"unreset_valid: no flop found behind rpt_valid (at {plain(net)})")
        kind, pins = netlist.cells[driver[0]]
        if re.match(r"(BUF|INV)", kind):
            net = pins["A"]
            continue
        if not re.match(r"SDF[HL]x", kind):
            sys.exit(f"unreset_valid: rpt_valid comes from {kind}, not a flop")
        break

    # An inverter from QN back to D holds the flop in its power-up state
    flop = driver[0]
    hold = "\\unreset_valid_hold"
    netlist.add([hold], [f" INVx1_ASAP7_75t_R unreset_valid_inverter (.A({written(pins['QN'])}),\n"
                         f"    .Y({written(hold)}));\n"])
    netlist.reconnect(flop, "D", written(hold))
    netlist.write(sys.argv[2])
    print(f"unreset_valid: {plain(flop)} now holds its power-up state")


if __name__ == "__main__":
    main()
