#!/usr/bin/env python3
"""Traces the 16 scan chains of a netlist from each scan output back to its scan input.

With a shift simulation log as second argument, the lengths and inversions that
the simulation measured are compared with the traced ones.
"""
import re
import sys

from netlist import Netlist, plain

CHAINS = 16
SIMULATED = re.compile(r"^SCAN chain (\d+) length (-?\d+) inverted (\S+) compared (\d+) "
                       r"mismatches (\d+) unknown (\d+) (PASS|FAIL)$")


def trace(netlist, index):
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    for _ in range(100000):
        if net == f"scan_in[{index}]":
            return flops, inversions % 2, None
        driver = netlist.driver(net)
        if driver is None:
            return flops, inversions % 2, f"net {plain(net)} has no driver"
        if driver[0] == "assign":
            net = driver[1]
            continue
        name, pin = driver
        kind, pins = netlist.cells[name]
        if re.match(r"SDF[HL]x", kind) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif re.match(r"(BUF|HB)", kind):
            net = pins.get("A", "")
        elif re.match(r"INV", kind):
            inversions += 1
            net = pins.get("A", "")
        else:
            return flops, inversions % 2, f"reaches {kind} {plain(name)} pin {pin} on net {plain(net)}"
    return flops, inversions % 2, "does not end"


def traced_chains(netlist):
    scan_flops = {name for name, (kind, _) in netlist.cells.items() if re.match(r"SDF[HL]x", kind)}
    chains = {}
    seen = set()
    problems = 0
    for index in range(CHAINS):
        flops, parity, problem = trace(netlist, index)
        if problem:
            print(f"CHAIN {index} broken after {len(flops)} flops from its output: {problem}")
            problems += 1
            continue
        if seen.intersection(flops) or len(set(flops)) != len(flops):
            print(f"CHAIN {index} shares flops with another chain or with itself")
            problems += 1
        seen.update(flops)
        chains[index] = (len(flops), parity)
        print(f"CHAIN {index} length {len(flops)} inverted {parity}")
    missing = scan_flops - seen
    if missing:
        print(f"CHAINS miss {len(missing)} of {len(scan_flops)} scan flops, "
              f"e.g. {plain(sorted(missing)[0])}")
        problems += 1
    print(f"CHAINS {len(seen)} flops on chains, {len(scan_flops)} scan flops in the netlist")
    return chains, problems


def compare(chains, log):
    simulated = {}
    with open(log) as handle:
        for line in handle:
            match = SIMULATED.match(line.strip())
            if match:
                simulated[int(match.group(1))] = match.groups()[1:]
    failures = 0
    for index in range(CHAINS):
        if index not in simulated:
            print(f"chain {index:2d}: no result in the simulation log, FAIL")
            failures += 1
            continue
        length, inverted, compared, mismatches, unknown, verdict = simulated[index]
        notes = []
        if verdict != "PASS":
            notes.append(f"{mismatches} mismatches and {unknown} unknown outputs in {compared} bits")
        if index not in chains:
            notes.append("no traced chain")
        elif (int(length), inverted) != (chains[index][0], str(chains[index][1])):
            notes.append(f"traced {chains[index][0]} flops, inverted {chains[index][1]}")
        result = "PASS" if not notes else "FAIL (" + "; ".join(notes) + ")"
        print(f"chain {index:2d}: length {length}, inverted {inverted}, {result}")
        failures += bool(notes)
    return failures


def main():
    netlist = Netlist(sys.argv[1])
    chains, problems = traced_chains(netlist)
    if len(sys.argv) > 2:
        problems += compare(chains, sys.argv[2])
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
