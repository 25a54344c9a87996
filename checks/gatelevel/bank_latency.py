#!/usr/bin/env python3
"""Pairs engine reads and writes of the bank macros from the bench's pin event log."""
import collections
import sys

PERIOD = 904
LIMIT = 9


def main():
    path, label = sys.argv[1], sys.argv[2]
    reads = collections.defaultdict(list)
    writes = collections.defaultdict(list)
    unknown = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in "RW":
                sys.exit(f"LATENCY FAIL {label}: line {number} of {path} not understood: {line.strip()}")
            kind, bank, time, enable, word = fields
            if enable != "1" or not word.isdigit():
                unknown += 1
                continue
            events = reads if kind == "R" else writes
            events[int(time)].append((int(bank), int(word)))

    # The engine reads a point in every bank of a cycle, while the window unit
    # reads one at a time, so an engine read is one of several at its edge.
    # Every write is paired with the last engine read of its word. The ingest
    # writes and the writes of zero-filled first-pass points find none.
    pending = {}
    latencies = collections.Counter()
    stray_reads = 0
    unread_writes = 0
    engine_reads = sum(len(points) for points in reads.values() if len(points) > 1)
    all_writes = sum(len(points) for points in writes.values())
    timeline = sorted([(time, 0, points) for time, points in reads.items() if len(points) > 1] +
                      [(time, 1, points) for time, points in writes.items()])
    for time, is_write, points in timeline:
        for point in points:
            if not is_write:
                if point in pending:
                    stray_reads += 1
                pending[point] = time
            elif point in pending:
                cycles, rest = divmod(time - pending.pop(point), PERIOD)
                if rest:
                    sys.exit(f"LATENCY FAIL {label}: a write at {time} ps is off the clock")
                latencies[cycles] += 1
            else:
                unread_writes += 1
    stray_reads += len(pending)

    matched = sum(latencies.values())
    spread = ", ".join(f"{cycles}: {count}" for cycles, count in sorted(latencies.items()))
    print(f"LATENCY {label}: {engine_reads} engine reads, {all_writes} writes, "
          f"{matched} pairs ({spread}), {unread_writes} writes without an engine read, "
          f"{stray_reads} reads never written, {unknown} unknown enables or words")
    if matched == 0:
        sys.exit(f"LATENCY FAIL {label}: no read and write pair found")
    worst = max(latencies)
    print(f"bank read to write: {worst} cycles (limit {LIMIT})")
    if worst > LIMIT or stray_reads or unknown:
        sys.exit(f"LATENCY FAIL {label}")
    print(f"LATENCY PASS {label}")


if __name__ == "__main__":
    main()
