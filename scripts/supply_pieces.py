#!/usr/bin/env python3
# The top's static IR analysis draws a macro's current at the middle of each
# supply pin shape, so a 263 um strap written whole feeds the slice through one
# crossing. Written as abutting pieces, the same metal takes its current along
# its length, as the slice's own grid does.

import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def pieces(low, high, step):
    edges = []
    position = low
    while position < high - 1e-9:
        edges.append((position, min(position + step, high)))
        position += step
    return edges


def split(lines, pins, step):
    out = []
    current = None
    counts = {pin: [0, 0] for pin in pins}
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            current = words[1] if words[1] in pins else None
        elif len(words) == 2 and words[0] == "END" and words[1] == current:
            current = None
        match = RECT.match(line) if current else None
        if not match:
            out.append(line)
            continue
        indent = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
        counts[current][0] += 1
        if x1 - x0 >= y1 - y0:
            shapes = [(a, y0, b, y1) for a, b in pieces(x0, x1, step)]
        else:
            shapes = [(x0, a, x1, b) for a, b in pieces(y0, y1, step)]
        counts[current][1] += len(shapes)
        for shape in shapes:
            out.append("%sRECT  %s ;\n" % (indent, " ".join("%.3f" % value for value in shape)))
    return out, counts


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: supply_pieces.py WHOLE.lef PIECES.lef STEP_UM")
    source, target, step = sys.argv[1], sys.argv[2], float(sys.argv[3])
    if step <= 0:
        sys.exit("supply_pieces: the piece length must be positive")
    with open(source) as handle:
        lines = handle.readlines()
    out, counts = split(lines, ("VDD", "VSS"), step)
    for pin, (shapes, written) in counts.items():
        if shapes == 0:
            sys.exit("supply_pieces: %s has no pin shapes in %s" % (pin, source))
        print("%s: %d shapes written as %d pieces of at most %.3f um" % (pin, shapes, written, step))
    with open(target, "w") as handle:
        handle.writelines(out)


if __name__ == "__main__":
    main()
