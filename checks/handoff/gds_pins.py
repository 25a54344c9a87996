"""Reads the hand-off GDS back: top cell, pin labels and placed cells against the netlists."""
import collections
import sys

import klayout.db as db

LABEL_LAYERS = {40: "M4", 50: "M5", 90: "M9"}


def read_list(path):
    with open(path) as source:
        return [line.split() for line in source if line.strip()]


def main():
    gds, ports_file, masters_file = sys.argv[1:4]
    ports = {fields[0] for fields in read_list(ports_file)}
    masters = {fields[0]: int(fields[1]) for fields in read_list(masters_file)}
    faults = []

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["kootenay_srs"]:
        faults.append(f"top cells {tops}, expected kootenay_srs alone")
    top = layout.cell("kootenay_srs")
    if top is None:
        for fault in faults:
            print(f"GDS FAIL: {fault}")
        return 1

    # Pin labels
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 2:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, set()).add(LABEL_LAYERS.get(info.layer, str(info)))
    expected = ports | {"VDD", "VSS"}
    for name in sorted(expected - labels.keys()):
        faults.append(f"no label for {name}")
    for name in sorted(labels.keys() - expected):
        faults.append(f"label {name} is no port")
    for name in ("VDD", "VSS"):
        if name in labels and labels[name] != {"M9"}:
            faults.append(f"{name} labelled on {sorted(labels[name])}, expected M9")

    # Cells kept as instances, counted by master against the physical netlist
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
    for master, count in sorted(masters.items()):
        if placed.get(master, 0) != count:
            faults.append(f"{master}: {placed.get(master, 0)} instances in the GDS, {count} in the netlist")

    for fault in faults[:20]:
        print(f"GDS FAIL: {fault}")
    if faults:
        print(f"GDS FAIL: {len(faults)} faults")
        return 1
    print(f"GDS PASS: top cell kootenay_srs, {len(labels)} pin labels match the ports and supplies, "
          f"{sum(masters.values())} instances of {len(masters)} masters match the physical netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
