#!/usr/bin/env python3
"""Counts the clock gates and the flops behind them, by unit, in a synthesized netlist.

usage: gated_flops.py NETLIST

Prints the table of the specification's Power section (clock gating) as reStructuredText rows.
A flop is behind a gate when its clock pin is on a gate's output net. A netlist without flops or
gates, or with an instance that names no unit, stops the script.
"""

import re
import sys

UNITS = (
    ('u_input', 'ulc_input'),
    ('u_polyphase', 'ulc_polyphase'),
    ('u_fft', 'ulc_fft64'),
    ('u_energy', 'ulc_energy'),
    ('u_crossbar', 'ulc_crossbar'),
    ('u_apb', 'ulc_apb'),
    ('u_clk_reset', 'Reset synchronizers'),
    ('u_pclk_reset', 'Reset synchronizers'),
)
FLOP = re.compile(r'sky130_fd_sc_hd__(s?e?df|edf)\w*$')
GATE = re.compile(r'sky130_fd_sc_hd__s?dlclkp_\d+$')
INSTANCE = re.compile(r'^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+|[^\s)]+)\s*\)')


def unit_of(name):
    top = name.lstrip('\\').split('.', 1)[0]
    for prefix, unit in UNITS:
        if top == prefix:
            return unit
    raise SystemExit(f'gated_flops: {name} names no unit')


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    gates = {}
    flops = []
    for match in INSTANCE.finditer(open(sys.argv[1]).read()):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if GATE.match(master):
            gates[pins['GCLK']] = name
        elif FLOP.match(master):
            flops.append((name, pins['CLK']))
    if not gates or not flops:
        raise SystemExit('gated_flops: no gates or no flops in the netlist')

    table = {}
    for _, unit in UNITS:
        table.setdefault(unit, [0, 0, 0])
    for name in gates.values():
        table[unit_of(name)][0] += 1
    for name, clock in flops:
        row = table[unit_of(name)]
        row[2] += 1
        if clock in gates:
            row[1] += 1
    total = [sum(row[k] for row in table.values()) for k in range(3)]
    for unit, row in list(table.items()) + [('Block', total)]:
        print(f'   * - {unit}')
        for value in row:
            print(f'     - {value:,}')


if __name__ == '__main__':
    main()
