#!/usr/bin/env python3
"""Copies a netlist with two register stages added to the write port of bank 0."""
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "checks" / "gatelevel"))
from netlist import Netlist, elements, plain, written  # noqa: E402

PINS = ("wen_in", "waddr_in", "wdata_in", "wmask_in")


def main():
    netlist = Netlist(sys.argv[1])
    macros = [name for name, (kind, _) in netlist.cells.items()
              if kind == "fakeregfile_128x64" and re.search(r"gen_bank\[0\]", name)]
    if len(macros) != 1:
        sys.exit(f"late_write: expected one bank 0 macro, found {len(macros)}")
    macro = macros[0]
    _, pins = netlist.cells[macro]
    clock = written(pins["wclk"])

    # Two DFFHQN in a row give the input back, two cycles late
    wires = []
    cells = []
    for pin in PINS:
        delayed = []
        for bit, net in enumerate(elements(pins[pin])):
            first = f"\\late_write_{pin}_{bit}_first"
            second = f"\\late_write_{pin}_{bit}_second"
            wires += [first, second]
            cells.append(f" DFFHQNx1_ASAP7_75t_R late_write_{pin}_{bit}_a (.CLK({clock}),\n"
                         f"    .D({written(net)}),\n    .QN({written(first)}));\n")
            cells.append(f" DFFHQNx1_ASAP7_75t_R late_write_{pin}_{bit}_b (.CLK({clock}),\n"
                         f"    .D({written(first)}),\n    .QN({written(second)}));\n")
            delayed.append(written(second))
        netlist.reconnect(macro, pin, "{" + ", ".join(delayed) + "}")
    netlist.add(wires, cells)
    netlist.write(sys.argv[2])
    print(f"late_write: write port of {plain(macro)} delayed by two cycles through {len(cells)} flops")


if __name__ == "__main__":
    main()
