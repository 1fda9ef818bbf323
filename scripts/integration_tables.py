import os
import re
import sys
import tomllib
from collections import defaultdict

EDGE_ORDER = ["north", "west", "south", "east"]


def parse_lef(path, macro):
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
            elif pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"].append((layer, *map(float, words[1:5])))
    if size is None:
        sys.exit(f"{path} has no macro {macro}")
    return size, pins


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(distances, key=distances.get)


def along(shape, edge):
    _, x0, y0, x1, y1 = shape
    return (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def span(values):
    low, high = min(values), max(values)
    return f"{low:.1f}" if abs(high - low) < 0.05 else f"{low:.1f} to {high:.1f}"


def progression(values):
    values = sorted(set(round(value, 3) for value in values))
    if len(values) > 2:
        steps = {round(b - a, 3) for a, b in zip(values, values[1:])}
        if len(steps) == 1:
            return f"{values[0]:g} to {values[-1]:g}, every {steps.pop():g}"
    return ", ".join(f"{value:g}" for value in values)


def pin_table(run, lef):
    (width, height), pins = parse_lef(lef, "esch")
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        groups[bus_name(name)].append(pin)
    rows = []
    for name, members in groups.items():
        shapes = [shape for pin in members for shape in pin["shapes"]]
        edges = sorted({edge_of(shape, width, height) for shape in shapes}, key=EDGE_ORDER.index)
        edge = edges[0]
        positions = [along(shape, edge) for shape in shapes]
        layers = ", ".join(sorted({shape[0] for shape in shapes}))
        rows.append((EDGE_ORDER.index(edge), min(positions), [
            f"``{name}``", members[0]["direction"], len(members), ", ".join(edges), layers, span(positions)]))
    rows.sort(key=lambda row: (row[0], row[1]))
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    supply_rows = []
    for name in sorted(supplies):
        counts = defaultdict(int)
        for shape in supplies[name]["shapes"]:
            counts[shape[0]] += 1
        layers = ", ".join(f"{layer} ({counts[layer]})" for layer in sorted(counts, key=lambda layer: int(layer[1:])))
        supply_rows.append([f"``{name}``", supplies[name]["use"].lower(), layers])
    text = table(f"Block pins, from the block's LEF of run {run} "
                 f"({width:g} x {height:g} um; positions in um along the edge from its west or south end)",
                 ["Port", "Direction", "Bits", "Edge", "Layers", "Position"], [row[2] for row in rows])
    text += "\n" + table(f"Supply pins, from the block's LEF of run {run}",
                         ["Net", "Use", "Shapes by layer"], supply_rows)
    return text


def clock_table(run, folder):
    rows = []
    for corner in ("slow", "typical", "fast"):
        path = os.path.join(folder, f"esch_{corner}.lib")
        with open(path) as handle:
            text = handle.read()
        for clock in ("core_clk", "ts_clk"):
            found = {}
            for side in ("min", "max"):
                pattern = (r'pin\("' + clock + r'"\).*?' + side +
                           r'_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)')
                match = re.search(pattern, text, re.S)
                if not match:
                    sys.exit(f"{path} has no {side}_clock_tree_path for {clock}")
                found[side] = float(match.group(1))
            rows.append([f"``{clock}``", corner, f"{found['min']:.1f}", f"{found['max']:.1f}"])
    return table(f"Clock insertion delay inside the block (ps), from the block's Liberty views of run {run}",
                 ["Clock", "Corner", "Earliest", "Latest"], rows)


def chain_clocks(sdc):
    clocks = {}
    with open(sdc) as handle:
        for line in handle:
            if not line.startswith("set_input_delay"):
                continue
            clock = re.search(r"-clock \[get_clocks \{(\w+)\}\]", line)
            if not clock:
                continue
            for chain in re.findall(r"scan_in\[(\d+)\]", line):
                clocks[int(chain)] = clock.group(1)
    return clocks


def chain_table(run, chains, sdc):
    clocks = chain_clocks(sdc)
    groups = []
    with open(chains) as handle:
        for line in handle:
            fields = line.split()
            chain, length = int(fields[0]), int(fields[1])
            route = fields[3] if len(fields) > 3 else ""
            where = route.split(":")[0] if route else "top"
            clock = clocks.get(chain)
            if clock is None:
                sys.exit(f"{sdc} gives scan_in[{chain}] no clock")
            if groups and groups[-1]["where"] == where and groups[-1]["clock"] == clock:
                groups[-1]["chains"].append(chain)
                groups[-1]["lengths"].append(length)
            else:
                groups.append({"where": where, "clock": clock, "chains": [chain], "lengths": [length]})
    rows = []
    for group in groups:
        chains_text = (str(group["chains"][0]) if len(group["chains"]) == 1
                       else f"{group['chains'][0]} to {group['chains'][-1]}")
        lengths = group["lengths"]
        length_text = str(lengths[0]) if min(lengths) == max(lengths) else f"{min(lengths)} to {max(lengths)}"
        where = f"``{group['where']}``" if group["where"] != "top" else "the top's own flops"
        rows.append([chains_text, f"``{group['clock']}``", where, length_text])
    return table(f"Scan chains, traced on the databases of run {run}",
                 ["Chains", "Clock", "Flops in", "Length"], rows)


def bump_table(bumps):
    with open(bumps, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    rows = []
    for net in sorted(sources):
        centres = []
        group = []
        for layer, x, y in sources[net]:
            if group and (x != group[-1][0] or y - group[-1][1] > 3.3):
                centres.append(group)
                group = []
            group.append((x, y))
        centres.append(group)
        xs = [group[0][0] for group in centres]
        ys = [sum(point[1] for point in group) / len(group) for group in centres]
        rows.append([f"``{net}``", len(centres), progression(ys), progression(xs)])
    return table("Supply bumps of the top's sign-off configuration "
                 "(centres in um from the block's origin, each fed at five points 3.2 um apart along M9)",
                 ["Net", "Bumps", "Rows (y)", "Columns (x)"], rows)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: integration_tables.py RUN HANDOFF_DIR CHAINS OUT_DIR")
    run, folder, chains, out = sys.argv[1:]
    note = f".. generated by scripts/integration_tables.py for run {run}; edit the script, not this file\n\n"
    outputs = {
        "integration_pins.inc": pin_table(run, os.path.join(folder, "esch.lef")),
        "integration_clocks.inc": clock_table(run, folder),
        "integration_chains.inc": chain_table(run, chains, os.path.join(folder, "esch.func.sdc")),
        "integration_bumps.inc": bump_table("signoff/esch.bumps.toml"),
    }
    for name, text in outputs.items():
        with open(os.path.join(out, name), "w") as handle:
            handle.write(note + text)


if __name__ == "__main__":
    main()
