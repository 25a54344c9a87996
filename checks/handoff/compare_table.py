"""Liberty arcs at the slow corner against the block's own timing, from compare_model.tcl's lines."""
import re
import sys


def liberty_pin(text, name):
    """Capacitance and timing groups of one pin: [(related pin, timing type, {table: (index, values)})]."""
    start = text.find(f'pin("{name}")')
    if start < 0:
        raise SystemExit(f"COMPARE FAIL: no pin {name} in the Liberty view")
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[start:end]
    capacitance = float(re.search(r"capacitance\s*:\s*([-\d.]+)", body).group(1))
    groups = []
    for group in re.split(r"timing\(\)", body)[1:]:
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group).group(1)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
        tables = {}
        for table, content in re.findall(r"(\w+)\([^)]*\)\s*\{([^}]*)\}", group):
            index = re.search(r'index_1\("([^"]+)"\)', content)
            values = re.search(r'values\("([^"]+)"\)', content).group(1)
            tables[table] = ([float(v) for v in index.group(1).split(",")] if index else None,
                             [float(v) for v in values.split(",")])
        groups.append((related, kind, tables))
    return capacitance, groups


def at_load(index, values, load):
    k = max(i for i in range(len(index) - 1) if index[i] <= load or i == 0)
    return values[k] + (values[k + 1] - values[k]) * (load - index[k]) / (index[k + 1] - index[k])


def block_lines(path):
    found = {}
    with open(path) as source:
        for line in source:
            if line.startswith("BLOCK "):
                fields = line.split()
                found[tuple(fields[1:4])] = (fields[4], dict(zip(fields[5::2], map(float, fields[6::2]))))
    return found


def port_value(side, values):
    if side == "max":
        return values["delay"] + values["margin"] - values["clock"]
    if side == "min":
        return values["clock"] - values["delay"] + values["margin"]
    return values["arrival"]


def main():
    liberty, nominal_file, ocv_file, driven_file, load = sys.argv[1:6]
    text = open(liberty).read()
    runs = [block_lines(path) for path in (nominal_file, ocv_file, driven_file)]
    if not runs[0] or any(run.keys() != runs[0].keys() for run in runs):
        print("COMPARE FAIL: the block's timing lines are missing or differ between the runs")
        return 1

    print(f"{'port':16} {'arc':15} {'clock':9} {'Liberty':>8} {'nominal':>8} {'OCV 5%':>8} {'OCV - Liberty':>14}")
    for (port, side, edge), (clock, _) in sorted(runs[0].items()):
        capacitance, groups = liberty_pin(text, port)
        if side in ("max", "min"):
            kind = "setup_rising" if side == "max" else "hold_rising"
            arc = f"{'setup' if side == 'max' else 'hold'} {edge}"
            model = [g[2][f"{edge}_constraint"][1][0] for g in groups if g[0] == clock and g[1] == kind]
        else:
            # The view puts the port's wire inside the block on the pin, which
            # the load at the top then includes.
            arc = f"clock to {edge}"
            model = [at_load(*g[2][f"cell_{edge}"], float(load) + capacitance)
                     for g in groups if g[0] == clock and g[1] == "rising_edge"]
        if len(model) != 1:
            print(f"COMPARE FAIL: {len(model)} Liberty arcs for {arc} of {port} on {clock}")
            return 1
        nominal, ocv = (port_value(side, run[(port, side, edge)][1]) for run in runs[:2])
        print(f"{port:16} {arc:15} {clock:9} {model[0]:8.1f} {nominal:8.1f} {ocv:8.1f} {ocv - model[0]:14.1f}")

    key = next(key for key in runs[0] if key[0] == "s_axis_tdata[0]" and key[1] == "max")
    undriven, driven = runs[1][key][1]["clock"], runs[2][key][1]["clock"]
    print(f"core_clk latency to the register behind s_axis_tdata[0]: {undriven:.1f} ps, "
          f"{driven:.1f} ps with the SDC's BUFx4 on the clock port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
