#!/usr/bin/env python3
"""Where the hold-repair cells of a flat netlist end.

Reads a final netlist (build/g1229/flow/final.v, say), follows each cell that
the repair named holdN through any further hold cells to the pins that the
chain drives, and prints how many hold cells reach each kind of pin: a flop's
SI or D, an SRAM pin, other logic or an output port. A cell that reaches two
kinds counts under both. It judges nothing: it is a figure for the run
records. It stops with an error on a netlist in which it finds no hold cell.

    python3 grade/hold_sinks.py build/g1106/flow/final.v
"""
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def main(path):
    text = open(path).read()
    instance = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    masters, out_net, loads = {}, {}, collections.defaultdict(list)
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        masters[name] = master
        for pin_name, net in pin.findall(body):
            net = net.strip()
            if not net:
                continue
            if pin_name in OUTPUT_PINS or pin_name.startswith(("rdata", "dout")):
                out_net[name] = net
            else:
                loads[net].append((name, pin_name))

    def is_hold(name):
        return re.match(r"\\?hold\d+$", name.split("/")[-1]) is not None

    holds = [name for name in masters if is_hold(name)]
    if not holds:
        sys.exit(f"no hold cell in {path}")
    kinds = collections.Counter()
    for name in holds:
        ends, stack = set(), [name]
        while stack:
            net = out_net.get(stack.pop())
            if net is None or not loads.get(net):
                ends.add("port or open output")
                continue
            for load, load_pin in loads[net]:
                master = masters.get(load, "?")
                if is_hold(load):
                    stack.append(load)
                elif master.startswith("fake"):
                    ends.add("SRAM pin")
                elif master.startswith(("SDF", "DFF")):
                    ends.add(f"flop {load_pin}")
                else:
                    ends.add("other logic")
        for end in ends:
            kinds[end] += 1
    print(f"hold cells {len(holds)}")
    for kind, count in kinds.most_common():
        print(f"{count:6d} reach {kind}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
