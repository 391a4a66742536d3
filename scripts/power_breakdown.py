#!/usr/bin/env python3
"""Breaks a sign-off run's power down by class of cell, and lists the nets of most switching power.

usage: power_breakdown.py SIGNOFF_DIR NETLIST [--nets N] [--check]

SIGNOFF_DIR is a sign-off run's folder (build/signoff/NAME): its power/instances.tsv holds each
instance's internal, switching and leakage power on the workload at tt, and report.json its
figures. NETLIST is the layout's netlist (build/flow/final.v), which names the net on each cell's
output. Each cell falls into exactly one class, by its master and the names that the flow gives
the cells it adds; a cell that no rule takes stops the script, as do a missing file, a row that
does not parse, and a sum of the classes that differs from the instances' sum. The SRAMs are
shown with their Liberty power; sign-off adds its fixed figure for each macro on top, which is
printed as its own row, so that the last row equals power_mw of report.json.

The switching power of a net is charged to its driver, so the nets of most switching power are
those of most activity times capacitance (wire and pins), at 1.8 V and tt.

--check also fails when the total differs from report.json's power_mw by more than 0.01 mW.
"""

import argparse
import collections
import json
import os
import re
import sys

UNITS = ('u_input', 'u_polyphase', 'u_fft', 'u_energy', 'u_crossbar', 'u_apb')

FLOP = re.compile(r'__(s?e?df|dfx|dfr|dfs|dlx|dlr)')

# classes by master, then by the leaf name of the cells that the flow adds, in order
CELL_CLASSES = (
    (('tapvpwrvgnd', 'fill_', 'decap', 'diode', 'conb'), 'taps, fillers, ties, diodes'),
    (('sdlclkp', 'dlclkp'), 'clock: gates'),
)
CLOCK_CLASSES = (
    (('clkbuf_leaf_',), 'clock: leaf buffers'),
    (('clock_balance_',), 'clock: balance buffers'),
    (('clock_', 'macro_clock_', 'pclk_tap'), 'clock: trunk (scripted levels)'),
    (('clkbuf_',), 'clock: levels built by the tree builder'),
    (('pclk_delay_',), 'clock: pclk delay cells'),
)
REPAIR_CLASSES = (
    (('hold',), 'repair: hold buffers'),
    (('load_slew', 'max_cap', 'max_length', 'wire', 'fanout', 'antbuf', 'antload'), 'repair: design-rule buffers'),
    (('rebuffer', 'split', 'clone'), 'repair: timing buffers'),
)


def first_class(text, classes):
    for prefixes, name in classes:
        if text.startswith(prefixes):
            return name
    return None


def classify(name, master):
    leaf = name.rsplit('/', 1)[-1]
    cell = master.replace('sky130_fd_sc_hd__', '')
    unit = name.split('/', 1)[0] if '/' in name else 'top'
    if unit not in UNITS:
        unit = 'top'
    if master.startswith('sky130_sram'):
        return 'SRAMs (Liberty power)'
    found = first_class(cell, CELL_CLASSES) or first_class(leaf, CLOCK_CLASSES)
    if found:
        return found
    if FLOP.search(master):
        return 'flops: ' + unit
    if re.match(r'(clk_reset|pclk_reset|scan_en|reset)_tree', leaf) or '_tree_' in leaf:
        return 'reset and scan-enable trees'
    found = first_class(leaf, REPAIR_CLASSES)
    if found:
        return found
    if re.match(r'(input|output)\d+$', leaf):
        return 'repair: port buffers'
    if leaf.startswith('sram_write_buffer_'):
        return 'SRAM interface buffers'
    if leaf.startswith(('remap', '_', 'g_')) or '$' in leaf or 'eco' in leaf:
        return 'logic: ' + unit
    return None


def read_outputs(netlist):
    """instance -> net on its output pin (X, Y, Q, GCLK, Q_N), from a flat Verilog netlist"""
    outputs = {}
    text = open(netlist).read()
    for match in re.finditer(r'^\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S | re.M):
        inst = match.group(2).lstrip('\\')
        for pin, net in re.findall(r'\.(X|Y|Q|GCLK|Q_N|SUM|COUT)\(([^()]*)\)', match.group(3)):
            outputs.setdefault(inst, net.strip().lstrip('\\').strip())
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('signoff_dir')
    parser.add_argument('netlist')
    parser.add_argument('--nets', type=int, default=15)
    parser.add_argument('--check', action='store_true')
    args = parser.parse_args()

    table = os.path.join(args.signoff_dir, 'power', 'instances.tsv')
    report = json.load(open(os.path.join(args.signoff_dir, 'report.json')))
    figures = report.get('figures', {})
    if 'power_mw' not in figures or 'macro_power_mw' not in figures:
        sys.exit('report.json holds no power_mw or macro_power_mw')

    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    drivers = []
    total = 0.0
    sram_liberty = 0.0
    with open(table) as source:
        header = source.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            sys.exit('%s: unexpected header %s' % (table, header))
        for number, line in enumerate(source, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                sys.exit('%s:%d: %d fields' % (table, number, len(fields)))
            name, master = fields[:2]
            internal, switching, leakage, power = (float(value) for value in fields[2:])
            kind = classify(name, master)
            if kind is None:
                sys.exit('%s:%d: no class for %s (%s)' % (table, number, name, master))
            entry = classes[kind]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            total += power
            if kind.startswith('SRAMs'):
                sram_liberty += power
            drivers.append((switching, name, master))

    summed = sum(entry[1] + entry[2] + entry[3] for entry in classes.values())
    if abs(summed - total) > 1e-9:
        sys.exit('classes sum to %.6f W, instances to %.6f W' % (summed, total))
    fixed = figures['macro_power_mw'] - sram_liberty * 1e3
    grand = total * 1e3 + fixed
    print('Power on the workload at tt from %s: %.2f mW (report.json power_mw %.2f)' % (
        args.signoff_dir, grand, figures['power_mw']))
    print()
    print('%-44s %6s %9s %9s %9s %9s' % ('class', 'cells', 'internal', 'switching', 'leakage', 'total'))
    for kind, (count, internal, switching, leakage) in sorted(classes.items(), key=lambda item: -sum(item[1][1:])):
        print('%-44s %6d %9.3f %9.3f %9.4f %9.3f' % (kind, count, internal * 1e3, switching * 1e3,
                                                   leakage * 1e3, (internal + switching + leakage) * 1e3))
    print('%-44s %6s %9s %9s %9s %9.3f' % ('SRAMs, sign-off\'s fixed figure', '', '', '', '', fixed))
    print('%-44s %6s %9s %9s %9s %9.3f' % ('total', '', '', '', '', grand))
    standard = sum(sum(entry[1:]) for kind, entry in classes.items() if not kind.startswith('SRAMs')) * 1e3
    print('%-44s %6s %9s %9s %9s %9.3f' % ('standard cells', '', '', '', '', standard))

    outputs = read_outputs(args.netlist)
    print()
    print('Nets of most switching power (activity times capacitance), by driver:')
    drivers.sort(reverse=True)
    for switching, name, master in drivers[:args.nets]:
        net = outputs.get(name)
        if net is None:
            sys.exit('%s: no output net of %s in the netlist' % (args.netlist, name))
        print('%9.1f uW  %-44s %-34s %s' % (switching * 1e6, net, name, master.replace('sky130_fd_sc_hd__', '')))

    if args.check and abs(grand - figures['power_mw']) > 0.01:
        sys.exit('total %.3f mW differs from power_mw %.3f mW' % (grand, figures['power_mw']))


if __name__ == '__main__':
    main()
