#!/usr/bin/env python3
"""Counts the bank reads of each transform and pairs engine reads with writes, from the bench's
pin event log."""
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import srs_model as model  # noqa: E402

PERIOD = 904
LIMIT = 9
LANES = 8
BANKS = 8
PASS_GAP = 8


def case_settings(folder):
    registers = model.Registers()
    for word in model.read_hex(f"{folder}/config.hex"):
        registers.write(word >> 32 & 0xFFFF, word & 0xFFFFFFFF)
    registers.commit()
    return registers.seq_len, registers.enabled_users(0)


# Each transform reads bank b 9P + n_b times, where P is the number of read cycles in a pass (128
# at 8 lanes) and n_b the number of bins below L in bank b, since the engine reads every point once
# a pass and skips the zero-filled bins of pass 0. The window phase reads each tap of every
# enabled user of the comb once, and no bank reads at any other time.
def transform_schedule(length):
    """Banks read at each edge of a transform, counted from its first read."""
    cycles = model.POINTS // LANES
    edges = {}
    for s in range(model.STAGES):
        for c in range(cycles):
            edges[s * (cycles + PASS_GAP) + c] = [
                model.bank_map(i)[0] for pair in model.schedule_cycle(s, c, LANES)
                for i in pair[:2] if s > 0 or i < length]
    return edges


def window_schedule(users):
    counts = collections.Counter()
    for user in users:
        for d in range(user["length"]):
            counts[model.bank_map(model.bitrev10((user["start"] + d) % model.POINTS))[0]] += 1
    return counts


def count_reads(reads, length, users):
    """Returns rows of (phase, counts, expected) per bank, or None and the transform not found."""
    schedule = transform_schedule(length)
    span = max(schedule) + 1
    per_transform = collections.Counter(bank for banks in schedule.values() for bank in banks)
    first_banks = set(schedule[0])
    edges = sorted(reads)

    # A transform starts at the first edge that reads all the banks of its first scheduled edge,
    # so one bank that reads out of turn does not move it.
    windows = []
    after = None
    for name in "AB":
        start = next((edge for edge in edges if (after is None or edge >= after)
                      and first_banks <= {bank for bank, _ in reads[edge]}), None)
        if start is None:
            return None, f"transform {name} not found"
        windows.append((name, start))
        after = start + span

    counts = {phase: collections.Counter() for phase in ("A", "B", "window", "unscheduled")}
    for edge in edges:
        phase = "unscheduled"
        for name, start in windows:
            if start <= edge < start + span:
                phase = name
        if edge >= after:
            phase = "window"
        for bank, _ in reads[edge]:
            counts[phase][bank] += 1
    rows = [(f"transform {name}", counts[name], per_transform) for name, _ in windows]
    rows.append(("window phase", counts["window"], window_schedule(users)))
    rows.append(("other times", counts["unscheduled"], collections.Counter()))
    return rows, None


def main():
    # Line buffering keeps the verdict on stderr after the tables on stdout
    sys.stdout.reconfigure(line_buffering=True)
    path, label, case_folder = sys.argv[1], sys.argv[2], sys.argv[3]
    length, users = case_settings(case_folder)
    reads = collections.defaultdict(list)
    writes = collections.defaultdict(list)
    edge_reads = collections.defaultdict(list)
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
            if kind == "R":
                edge_reads[int(time) // PERIOD].append((int(bank), int(word)))

    # Read counts against the schedule
    rows, missing = count_reads(edge_reads, length, users)
    if missing:
        sys.exit(f"LATENCY FAIL {label}: {missing} in the read log (L = {length})")
    differ = False
    print(f"READS {label}: enabled reads per bank 0 to 7, then the schedule's, at L = {length}")
    for phase, counts, expected in rows:
        seen = [counts[bank] for bank in range(BANKS)]
        wanted = [expected[bank] for bank in range(BANKS)]
        verdict = "match" if seen == wanted else "DIFFER"
        differ = differ or seen != wanted
        print(f"  {phase:<12} {' '.join(f'{n:5}' for n in seen)}   "
              f"schedule {' '.join(f'{n:5}' for n in wanted)}   {verdict}")
    first = rows[0][1]
    print(f"bank reads per transform: {' '.join(str(first[bank]) for bank in range(BANKS))}")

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
    if differ:
        sys.exit(f"LATENCY FAIL {label}: bank read count differs from the schedule")
    if worst > LIMIT or stray_reads or unknown:
        sys.exit(f"LATENCY FAIL {label}")
    print(f"LATENCY PASS {label}")


if __name__ == "__main__":
    main()
