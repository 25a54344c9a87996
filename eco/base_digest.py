#!/usr/bin/env python3
"""Digest of a DEF's placement (COMPONENTS) and wiring (NETS and SPECIALNETS).

With --check FILE it compares the digest with the one in FILE and fails on any difference.
"""
import argparse
import hashlib
import re
import sys

SECTIONS = {"COMPONENTS": "placement", "NETS": "wiring", "SPECIALNETS": "wiring"}

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--check")
args = parser.parse_args()

hashes = {"placement": hashlib.sha256(), "wiring": hashlib.sha256()}
lines = {"placement": 0, "wiring": 0}
section = None
with open(args.def_file) as handle:
    for line in handle:
        start = re.match(r"^(COMPONENTS|NETS|SPECIALNETS) ", line)
        if start:
            section = SECTIONS[start.group(1)]
        if section:
            hashes[section].update(line.encode())
            lines[section] += 1
        if re.match(r"^END (COMPONENTS|NETS|SPECIALNETS)", line):
            section = None

if not lines["placement"] or not lines["wiring"]:
    sys.exit(f"{args.def_file}: no COMPONENTS or NETS section")
digest = "".join(f"{kind} {hashes[kind].hexdigest()} {lines[kind]} lines\n" for kind in ("placement", "wiring"))

if not args.check:
    sys.stdout.write(digest)
    sys.exit(0)
expected = "".join(line for line in open(args.check) if not line.startswith("#"))
if digest != expected:
    sys.stdout.write(f"BASE DIFFERS from {args.check}\nexpected:\n{expected}found:\n{digest}")
    sys.exit(1)
print(f"BASE MATCHES {args.check}")
sys.stdout.write(digest)
