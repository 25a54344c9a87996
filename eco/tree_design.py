#!/usr/bin/env python3
"""Writes the design.json of the patched copy: the copied sources and bench are read from the copy."""
import json
import os
import sys

source, tree = sys.argv[1], sys.argv[2]
design = json.load(open(source))
copied = ("rtl/", "tb/", "model/", "models/")


def moved(path):
    if not path.startswith(copied):
        return path
    if not os.path.exists(os.path.join(tree, path)):
        sys.exit(f"{path} is not in the patched copy {tree}")
    return os.path.join(tree, path)


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
