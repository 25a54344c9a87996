#!/usr/bin/env python3
"""Writes the slot time cases from the patched copy's case generator and reference model."""

import argparse
import math
import os
import random
import sys

LENGTH = 816
USERS_PER_COMB = 12

# Window length; 0 is no user
CASES = {"windows128": 128, "windows85": 85, "empty": 0}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="model folder of the patched copy")
    parser.add_argument("out", help="folder for the cases")
    parser.add_argument("--case", choices=sorted(CASES), action="append",
                        help="write only this case (repeatable)")
    args = parser.parse_args()
    sys.path.insert(0, os.path.abspath(args.model))
    import gen_cases
    model = gen_cases.model

    # One received signal for every case
    rng = random.Random(901)
    sequence = gen_cases.base_sequence(LENGTH, 25)
    scene = gen_cases.Scene(902, LENGTH, sequence, noise=120)
    scene.antenna_gain = [rng.uniform(0.5, 1.0) for _ in range(8)]
    scene.antenna_phase = [rng.uniform(-math.pi, math.pi) for _ in range(8)]
    starts = [start for start, _ in gen_cases.tiled_windows(USERS_PER_COMB)]
    for comb in range(4):
        for start in starts:
            scene.add_user(comb, start + 64 + rng.uniform(-25, 25), rng.uniform(500, 1200),
                           rng.uniform(-0.6, 0.6), rng.uniform(-math.pi, math.pi))
    elements = gen_cases.passes(scene, 0, 64)

    def case(window):
        entries = []
        if window:
            for comb in range(4):
                for start in starts:
                    u = len(entries)
                    entries.append(model.make_user_entry((37 * u + 11) % 256, comb, start, window))
        return gen_cases.config_writes(0x11, LENGTH, sequence, entries), elements

    os.makedirs(args.out, exist_ok=True)
    for name in args.case or list(CASES):
        gen_cases.CASES[name] = lambda window=CASES[name]: case(window)
        block, writes, _ = gen_cases.generate(name, args.out)
        if block.slots != 1 or block.order_errors or len(block.reports) != 4 * USERS_PER_COMB * bool(CASES[name]):
            print(f"{name}: the model gives {block.slots} slots, {block.order_errors} order errors "
                  f"and {len(block.reports)} reports")
            return 1
        print(f"{name}: {len(writes)} writes, {len(elements)} elements, {len(block.reports)} reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
