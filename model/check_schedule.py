#!/usr/bin/env python3
"""Proves the engine's in-place address schedule and bank map at 8 and 4 lanes."""

import argparse
import sys

import srs_model as model

WRITE_DELAY = 8


def bad_bank_map(i):
    return i & 7, i >> 3


def simulate(lanes, bank_map, gap):
    """Returns (faults, figures) for the ten passes at one lane count."""
    p = model.POINTS // lanes
    faults = []
    reads = {}
    writes = {}
    written = [(-1, -1)] * model.POINTS
    smallest_margin = None

    for s in range(model.STAGES):
        start = s * (p + gap)
        read_count = [0] * model.POINTS
        for c in range(p):
            cycle = start + c
            indices = [i for pair in model.schedule_cycle(s, c, lanes) for i in pair[:2]]
            banks = [bank_map(i)[0] for i in indices]
            if len(set(banks)) != lanes:
                faults.append(f"lanes {lanes} pass {s} cycle {c}: banks {banks} collide")
            for i in indices:
                read_count[i] += 1
                write_pass, write_cycle = written[i]
                if s > 0:
                    if write_pass != s - 1:
                        faults.append(f"lanes {lanes} pass {s} cycle {c}: index {i} read "
                                      f"before pass {s - 1} wrote it")
                    elif write_cycle >= cycle:
                        faults.append(f"lanes {lanes} pass {s} cycle {c}: index {i} read in cycle "
                                      f"{cycle}, written by pass {s - 1} in cycle {write_cycle}")
                    else:
                        margin = cycle - write_cycle
                        if smallest_margin is None or margin < smallest_margin:
                            smallest_margin = margin
                reads.setdefault(cycle, []).append(bank_map(i))
                writes.setdefault(cycle + WRITE_DELAY, []).append(bank_map(i))
        for c in range(p):
            cycle = start + c
            for i in [i for pair in model.schedule_cycle(s, c, lanes) for i in pair[:2]]:
                written[i] = (s, cycle + WRITE_DELAY)
        if read_count != [1] * model.POINTS:
            missing = [i for i, n in enumerate(read_count) if n != 1]
            faults.append(f"lanes {lanes} pass {s}: indices {missing[:8]} not read exactly once")

    for cycle, addresses in sorted(writes.items()):
        banks = [bank for bank, _ in addresses]
        if len(set(banks)) != len(banks):
            faults.append(f"lanes {lanes} write cycle {cycle}: banks {banks} collide")
        both = set(addresses) & set(reads.get(cycle, []))
        if both:
            faults.append(f"lanes {lanes} cycle {cycle}: read and write of bank address "
                          f"{sorted(both)[0]}")
    write_counts = {}
    for addresses in writes.values():
        for address in addresses:
            write_counts[address] = write_counts.get(address, 0) + 1
    if len(write_counts) != model.POINTS or set(write_counts.values()) != {model.STAGES}:
        faults.append(f"lanes {lanes}: some point not written exactly once per pass")

    # Edges are numbered by the cycle they start, so the first read is launched by edge 0 and
    # the last write lands on the edge after its write cycle.
    last_write = max(writes)
    length = last_write + 1 + 1
    figures = {
        "read_cycles_per_pass": p,
        "pass_start_interval": p + gap,
        "transform_cycles": length,
        "transform_cycles_formula": 9 * (p + 8) + p + 9,
        "smallest_write_to_read_cycles": smallest_margin,
    }
    if gap == 8 and length != model.transform_cycles(lanes):
        faults.append(f"lanes {lanes}: transform takes {length} cycles, "
                      f"not {model.transform_cycles(lanes)}")
    return faults, figures


def smallest_gap(lanes, bank_map):
    for gap in range(0, 9):
        faults, _ = simulate(lanes, bank_map, gap)
        if not faults:
            return gap
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad-map", action="store_true",
                        help="take the bank from index bits 0 to 2 alone")
    parser.add_argument("--gap", type=int, default=8,
                        help="cycles between the last read of a pass and the next start, minus one")
    args = parser.parse_args()
    bank_map = bad_bank_map if args.bad_map else model.bank_map

    failed = False
    for lanes in (8, 4):
        faults, figures = simulate(lanes, bank_map, args.gap)
        for fault in faults[:10]:
            print(f"FAIL {fault}")
        if len(faults) > 10:
            print(f"FAIL lanes {lanes}: {len(faults) - 10} further faults")
        failed = failed or bool(faults)
        for name, value in figures.items():
            print(f"lanes {lanes} {name} {value}")
        if not faults:
            print(f"lanes {lanes} smallest_safe_gap {smallest_gap(lanes, bank_map)}")
    if failed:
        print("schedule check FAILED")
        return 1
    print("schedule check passed: distinct banks for reads and writes, every point read after "
          "its previous write, no same-cycle read and write, each index once per pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
