#!/usr/bin/env python3
"""Copies a netlist with one scan link of chain 5 broken."""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "checks" / "gatelevel"))
from netlist import Netlist, plain, written  # noqa: E402
from scan_chains import trace  # noqa: E402

CHAIN = 5
POSITION = 100


def main():
    netlist = Netlist(sys.argv[1])
    flops, _, problem = trace(netlist, CHAIN)
    if problem or len(flops) <= POSITION:
        sys.exit(f"break_link: chain {CHAIN} cannot be broken here ({problem or len(flops)})")

    # The flop takes its functional input in shift mode as well
    flop = flops[-1 - POSITION]
    _, pins = netlist.cells[flop]
    netlist.reconnect(flop, "SI", written(pins["D"]))
    netlist.write(sys.argv[2])
    print(f"break_link: scan input of {plain(flop)} moved to its data input")


if __name__ == "__main__":
    main()
