#!/usr/bin/env python3
"""Writes the cells that the ECO's patch stage removed into the ECO's frozen.except list.

usage: eco_except.py NETLIST_REPORT CONFIG
The removed cells come from the patch stage's report; a cell sized in place is no placement change
and needs no entry. The lines between the two marker comments of CONFIG are
replaced; a report without removed cells, or a configuration without both markers, stops the
script.
"""

import sys

BEGIN = '    # removed cells of the replaced cones, written by scripts/eco_except.py\n'
END = '    # end of the removed cells\n'


def main():
    report, config = sys.argv[1:3]
    removed = []
    with open(report) as source:
        for line in source:
            fields = line.split()
            if fields[:1] == ['removed']:
                removed.append(fields[1])
    if not removed:
        raise SystemExit('%s names no removed cell' % report)
    with open(config) as source:
        text = source.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        raise SystemExit('%s lacks the markers of the removed cells' % config)
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    body = ''.join("    '%s',\n" % name for name in sorted(removed))
    with open(config, 'w') as target:
        target.write(head + BEGIN + body + END + tail)
    print('%d removed cells written into %s' % (len(removed), config))


if __name__ == '__main__':
    main()
