#!/usr/bin/env python3
"""Rewrite the setup and hold arcs of a timing view from timed constraints.

usage: view_constraints.py VIEW.lib TABLE.tsv OUT.lib

The table holds, for each data input, edge and check, the value timed with
derates at several input slews and the value timed without derates at no
slew. The latter must equal the view's scalar, which shows that both were
timed alike; each arc then becomes a table over the input slew.
"""
import re
import sys

TEMPLATE = 'esch_input_slew'
TOLERANCE = 0.05


def main():
    view_file, table_file, out_file = sys.argv[1:4]
    derated = {}
    plain = {}
    for number, line in enumerate(open(table_file), 1):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 6:
            sys.exit(f'{table_file}:{number}: unparsed line')
        port, edge, check, with_derates, slew, value = fields
        key = (port, edge, check)
        if with_derates == '1':
            derated.setdefault(key, {})[float(slew)] = float(value)
        elif with_derates == '0' and float(slew) == 0:
            plain[key] = float(value)
        else:
            sys.exit(f'{table_file}:{number}: unexpected row')
    slews = sorted(next(iter(derated.values())))
    for key, values in derated.items():
        if sorted(values) != slews:
            sys.exit(f'{key}: slews {sorted(values)} differ from {slews}')

    text = open(view_file).read()
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text)]
    arc_pattern = re.compile(r'timing_type : (setup|hold)_rising;\s*'
                             r'(?:(?:rise|fall)_constraint\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}\s*)+')
    value_pattern = re.compile(r'(rise|fall)_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}')

    def pin_at(position):
        name = None
        for start, pin in pins:
            if start > position:
                break
            name = pin
        return name

    index = ', '.join(f'{slew:.5f}' for slew in slews)
    pieces = []
    last = 0
    rewritten = set()
    kept = []
    for arc in arc_pattern.finditer(text):
        check = arc.group(1)
        pin = pin_at(arc.start())
        for value in value_pattern.finditer(text, arc.start(), arc.end()):
            edge, scalar = value.group(1), float(value.group(2))
            key = (pin, edge, check)
            if key not in plain:
                kept.append(f'{pin} {edge} {check} {scalar} ps')
                continue
            if abs(plain[key] - scalar) > TOLERANCE:
                sys.exit(f'{pin} {edge} {check}: view {scalar} ps, timed {plain[key]} ps without derates')
            table = ', '.join(f'{derated[key][slew]:.5f}' for slew in slews)
            pieces.append(text[last:value.start()])
            pieces.append(f'{edge}_constraint({TEMPLATE}) {{\n          index_1("{index}");\n'
                          f'          values("{table}");\n        }}')
            last = value.end()
            rewritten.add(key)
    pieces.append(text[last:])
    unused = sorted(set(plain) - rewritten)
    if unused:
        sys.exit(f'{len(unused)} timed constraints have no arc in the view, first {unused[0]}')

    result = ''.join(pieces)
    template = (f'  lu_table_template({TEMPLATE}) {{\n    variable_1 : constrained_pin_transition;\n'
                f'    index_1("{index}");\n  }}\n')
    anchor = result.find('  lu_table_template(')
    if anchor < 0:
        sys.exit(f'{view_file}: no lu_table_template to place the slew template beside')
    result = result[:anchor] + template + result[anchor:]
    open(out_file, 'w').write(result)

    for pin_edge_check in kept:
        print(f'kept  {pin_edge_check}: timed only through exceptions')
    for check in ('setup', 'hold'):
        deltas = [derated[key][0] - plain[key] for key in rewritten if key[2] == check]
        print(f'{check}: {len(deltas)} arcs, with derates {min(deltas):+.1f} to {max(deltas):+.1f} ps at no slew')


if __name__ == '__main__':
    main()
