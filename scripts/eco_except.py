#!/usr/bin/env python3
"""Writes the cells that the ECO's patch stage removed into the ECO's frozen.except list.

usage: eco_except.py NETLIST_REPORT SIZED_LIST CONFIG
The removed cells come from the patch stage's report and the sized base cells from the route
ECO's list (a missing list means none). The lines between the two marker comments of CONFIG are
replaced; a report without removed cells, or a configuration without both markers, stops the
script.
"""

import os
import sys

BEGIN = '    # removed cells of the replaced cones and sized base cells, written by scripts/eco_except.py\n'
END = '    # end of the removed and sized cells\n'


def main():
    report, sized_list, config = sys.argv[1:4]
    removed = []
    with open(report) as source:
        for line in source:
            fields = line.split()
            if fields[:1] == ['removed']:
                removed.append(fields[1])
    if not removed:
        raise SystemExit('%s names no removed cell' % report)
    if os.path.exists(sized_list):
        with open(sized_list) as source:
            for line in source:
                fields = line.split()
                if fields[:1] == ['sized']:
                    removed.append(fields[1])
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
