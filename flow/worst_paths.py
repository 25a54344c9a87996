#!/usr/bin/env python3
"""Lists the N worst paths of an OpenSTA path report (report_checks output),
sorted by slack, as a reStructuredText table for a run record.

    python3 flow/worst_paths.py REPORT [N] [--unit ns|ps]

The report lists its paths by group; this sorts them over all groups. Every
path must have a start point, an end point and a slack line, and the report
must hold at least N paths; otherwise the script fails and prints why.
"""
import re
import sys


def parse(text):
    paths = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        start = re.match(r"\s*Startpoint:\s+(\S+)", line)
        if start:
            if current is not None:
                raise ValueError(f"line {number}: a path without a slack line ends here")
            current = {"start": start.group(1), "line": number}
            continue
        end = re.match(r"\s*Endpoint:\s+(\S+)", line)
        if end:
            if current is None or "end" in current:
                raise ValueError(f"line {number}: an end point without its start point")
            current["end"] = end.group(1)
            continue
        slack = re.match(r"\s*(-?\d+(?:\.\d+)?)\s+slack\s+\((MET|VIOLATED)\)", line)
        if slack:
            if current is None or "end" not in current:
                raise ValueError(f"line {number}: a slack line outside a path")
            current["slack"] = float(slack.group(1))
            paths.append(current)
            current = None
    if current is not None:
        raise ValueError(f"line {current['line']}: the last path has no slack line")
    return paths


def main(argv):
    args = [a for a in argv if not a.startswith("--unit")]
    unit = "ns"
    for a in argv:
        if a.startswith("--unit="):
            unit = a.split("=", 1)[1]
    if unit not in ("ns", "ps") or not 1 <= len(args) <= 2:
        print(__doc__, file=sys.stderr)
        return 2
    report = args[0]
    count = int(args[1]) if len(args) > 1 else 5
    try:
        with open(report) as f:
            paths = parse(f.read())
    except (OSError, ValueError) as error:
        print(f"WORST PATHS FAIL: {report}: {error}", file=sys.stderr)
        return 1
    if len(paths) < count:
        print(f"WORST PATHS FAIL: {report}: {len(paths)} paths, {count} asked for", file=sys.stderr)
        return 1
    scale = 1000.0 if unit == "ns" else 1.0
    paths.sort(key=lambda p: p["slack"])
    rule = "=" * 10 + "  " + "=" * 90
    print(f"{len(paths)} paths in {report}, the {count} worst by slack:")
    print()
    print(rule)
    print(f"{'slack':<10}  path")
    print(rule)
    for p in paths[:count]:
        print(f"{p['slack'] * scale:+.1f} ps".ljust(10) + f"  ``{p['start']}`` to ``{p['end']}``")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
