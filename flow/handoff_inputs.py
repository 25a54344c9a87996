"""Inputs of the hand-off views, held to the files that the sign-off run judged."""
import hashlib
import json
import os
import sys
from pathlib import Path

SIGNOFF = Path(os.environ.get("HANDOFF_SIGNOFF", "build/signoff/kootenay_srs"))
FLOW = Path(os.environ.get("HANDOFF_STAGES", "build/flow"))
# Files whose content the sign-off run recorded; the views are written from
# them and must be the ones it judged.
# HANDOFF_SDC_func and HANDOFF_SDC_shift name a mode's constraints where they are not
# constraints/MODE.sdc (the 1,228.8 MHz grade's functional mode).
SDC = [os.environ.get(f"HANDOFF_SDC_{mode}") or f"constraints/{mode}.sdc" for mode in ("func", "shift")]
JUDGED = [str(FLOW / "final.odb"), str(FLOW / "final.gds")] + SDC


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    needed = [FLOW / "final.odb", FLOW / "final.v", FLOW / "final.gds", SIGNOFF / "report.json"]
    needed += [SIGNOFF / "parasitics" / f"{corner}.spef" for corner in ("SS", "TT", "FF")]
    missing = [str(path) for path in needed if not path.is_file() or path.stat().st_size == 0]
    if missing:
        for path in missing:
            print(f"handoff: {path} is missing; the flow (make final gds) and signoff run must come first")
        return 1

    recorded = json.loads((SIGNOFF / "report.json").read_text())["inputs"]
    faults = 0
    for name in JUDGED:
        if name not in recorded:
            print(f"handoff: the sign-off run recorded no {name}")
            faults += 1
        elif digest(name) != recorded[name]:
            print(f"handoff: {name} differs from the file that the sign-off run judged")
            faults += 1
    if faults:
        return 1
    print(f"handoff: inputs are those of the sign-off run ({', '.join(JUDGED)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
