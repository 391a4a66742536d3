#!/usr/bin/env python3
"""Writes the cells that the ECO's patch stage removed into the ECO's frozen.except list.

usage: eco_except.py NETLIST_REPORT BASE_DEF ECO_DEF CONFIG
The removed cells come from the patch stage's report, and the sized base cells from the masters
of the two final DEFs. The lines between the two marker comments of CONFIG are
replaced; a report without removed cells, or a configuration without both markers, stops the
script.
"""

import re
import sys

BEGIN = '    # removed cells of the replaced cones and sized base cells, written by scripts/eco_except.py\n'
END = '    # end of the removed and sized cells\n'


def components(path):
    """Masters of the placed cells of a DEF, by name."""
    found = {}
    with open(path) as source:
        inside = False
        for line in source:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
                if match:
                    found[match.group(1)] = match.group(2)
    return found


def main():
    report, base_def, eco_def, config = sys.argv[1:5]
    removed = []
    with open(report) as source:
        for line in source:
            fields = line.split()
            if fields[:1] == ['removed']:
                removed.append(fields[1])
    if not removed:
        raise SystemExit('%s names no removed cell' % report)
    base = components(base_def)
    eco = components(eco_def)
    for name, master in sorted(base.items()):
        if name in eco and eco[name] != master and not master.startswith('sky130_fd_sc_hd__fill'):
            removed.append(name)
    with open(config) as source:
        text = source.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        raise SystemExit('%s lacks the markers of the removed cells' % config)
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    body = ''.join("    '%s',\n" % name for name in sorted(removed))
    with open(config, 'w') as target:
        target.write(head + BEGIN + body + END + tail)
    print('%d removed or sized cells written into %s' % (len(removed), config))


if __name__ == '__main__':
    main()
