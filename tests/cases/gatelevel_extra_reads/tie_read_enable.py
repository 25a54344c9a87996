#!/usr/bin/env python3
"""Copies a netlist with the read-enable pin of bank 7 tied to 1."""
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "checks" / "gatelevel"))
from netlist import Netlist, plain  # noqa: E402


def main():
    netlist = Netlist(sys.argv[1])
    macros = [name for name, (kind, _) in netlist.cells.items()
              if kind == "fakeregfile_128x64" and re.search(r"gen_bank\[7\]", name)]
    if len(macros) != 1:
        sys.exit(f"tie_read_enable: expected one bank 7 macro, found {len(macros)}")
    netlist.reconnect(macros[0], "ren_in", "1'b1")
    netlist.write(sys.argv[2])
    print(f"tie_read_enable: ren_in of {plain(macros[0])} tied to 1")


if __name__ == "__main__":
    main()
