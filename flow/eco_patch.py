#!/usr/bin/env python3
"""Functional patch of an ECO, from two synthesised netlists of the block.

The registers of the new netlist are paired with the old one's by name. A register, output port or
macro input whose input function differs, or a register that only the new netlist has, is a
changed sink. The patch holds the new netlist's fan-in cone of every changed sink, down to
registers, ports and macro outputs, written as Tcl lists for the layout stage that applies it.
Functions are compared by simulating both netlists on the same random leaf values, in batches of
several one-densities so that wide decodes are also exercised; the layout's equivalence with the
new netlist is proved afterwards, so a difference that the simulation missed cannot pass unseen.

Where a net of a cone has the same function as a net of the layout, on every simulated batch and
with both values seen, the layout's net is used and the cone stops there, so that logic which the
layout already has is not built twice.

usage: eco_patch.py LIBERTY MACRO_LIBERTY OLD.v NEW.v LAYOUT.v HELD_NETS PATCH.tcl REPORT.txt

HELD_NETS lists the layout's nets that may take no new load.
"""

import hashlib
import random
import re
import sys

BATCH_BITS = 8192
# a one-density of 2^-k, or of 1 - 2^-k, from k random words
DENSITIES = ((1, False), (2, False), (2, True), (3, False), (3, True), (4, False), (4, True), (5, False), (5, True))
SEED = 1


def read_liberty(path, cells):
    """Pins, directions and output functions of each cell; sequential cells are marked."""
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    bus = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if match:
                cell = {'inputs': [], 'outputs': {}, 'sequential': False, 'clock_gate': False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
                if match and pin is None:
                    pin = {'name': match.group(2), 'kind': match.group(1)}
                    pin_depth = depth
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        pin['direction'] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        pin['function'] = match.group(1)
                    match = re.match(r'bus_type\s*:\s*"?(\w+)"?', text)
                    if match:
                        pin['bus_type'] = match.group(1)
                if re.match(r'(ff|latch|statetable)\s*\(', text):
                    cell['sequential'] = True
                if 'clock_gating_integrated_cell' in text:
                    cell['clock_gate'] = True
            depth += text.count('{') - text.count('}')
            if pin is not None and depth <= pin_depth:
                names = [pin['name']]
                if pin['kind'] == 'bus':
                    names = bus_bits(path, pin)
                for name in names:
                    if pin.get('direction') == 'output':
                        cell['outputs'][name] = pin.get('function')
                    elif pin.get('direction') == 'input':
                        cell['inputs'].append(name)
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None


BUS_WIDTHS = {}


def bus_bits(path, pin):
    width = BUS_WIDTHS.get((path, pin.get('bus_type')))
    if width is None:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
            found = re.search(r'bit_width\s*:\s*(\d+)', match.group(2))
            if found:
                BUS_WIDTHS[(path, match.group(1))] = int(found.group(1))
        width = BUS_WIDTHS[(path, pin.get('bus_type'))]
    return ['%s[%d]' % (pin['name'], bit) for bit in range(width)]


def compile_function(text, pins):
    """A Liberty function as a Python expression over a dict of pin words."""
    expression = text.replace('!', ' ~').replace('+', '|').replace('*', '&')
    expression = re.sub(r'\b1\b', 'ONES', expression)
    expression = re.sub(r'\b0\b', '0', expression)
    expression = re.sub(r'\)\s*\(', ') & (', expression)
    expression = re.sub(r'(\w)\s+(?=[\w(~])', r'\1 & ', expression)
    for name in sorted(pins, key=len, reverse=True):
        expression = re.sub(r'\b%s\b' % re.escape(name), 'v[%r]' % name, expression)
    return compile(expression, text, 'eval')


def read_netlist(path):
    """Instances as name -> (master, {pin: net}); bus connections split into bits."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule', text, re.S)
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r'^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports['%s[%d]' % (name, bit)] = kind
            else:
                ports[name] = kind
    instances = {}
    pattern = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ('input', 'output', 'inout', 'wire', 'assign', 'reg'):
            continue
        pins = {}
        for pin, value in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', connections, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith('{'):
                bits = [bit.strip() for bit in split_concatenation(value[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins['%s[%d]' % (pin, index)] = net_name(bit)
            else:
                pins[pin] = net_name(value)
        instances[plain(name)] = (master, pins)
    if re.search(r'^\s*assign\b', body, re.M):
        raise SystemExit('%s: continuous assignments are not expected in a mapped netlist' % path)
    return ports, instances


def split_concatenation(text):
    parts = []
    current = ''
    for token in re.findall(r'\\\S+\s|[^,\s]+|,', text):
        if token == ',':
            parts.append(current)
            current = ''
        else:
            current += token
    parts.append(current)
    return parts


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip()
    if re.match(r"^\d+'[bh]", text):
        return 'CONST_' + text
    return text


def plain(name):
    """The name with escapes taken off and hierarchy written with dots."""
    if name.startswith('\\'):
        name = name[1:]
    return name.strip().replace('\\', '').replace('/', '.')


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                if pins:
                    raise SystemExit('%s: master %s of %s is in no Liberty' % (path, master, name))
                continue
            for pin, net in pins.items():
                if pin in cell['outputs']:
                    if net in self.driver:
                        raise SystemExit('%s: net %s has two drivers' % (path, net))
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_leaf(self, name):
        master = self.instances[name][0]
        if master not in self.cells:
            return True
        cell = self.cells[master]
        return cell['sequential'] or cell['clock_gate'] or master.startswith('sky130_sram')

    def is_clock_gate(self, name):
        return self.cells[self.instances[name][0]]['clock_gate']

    def registers(self):
        return [name for name in self.instances
                if self.is_leaf(name) and not self.is_clock_gate(name) and not self.instances[name][0].startswith('sky130_sram')]

    def clock_path(self, name):
        """The clock port of a register and the clock gates between, nearest first."""
        master, pins = self.instances[name]
        net = pins.get('CLK', pins.get('CLK_N', pins.get('GATE', pins.get('GATE_N'))))
        gates = []
        while net not in self.ports:
            driver = self.driver.get(net)
            if driver is None or not self.is_clock_gate(driver[0]):
                raise SystemExit('clock of %s is neither a port nor a clock gate: %s' % (name, net))
            gates.append(driver[0])
            net = self.instances[driver[0]][1]['CLK']
        return net, gates


def leaf_word(key, density, rng_words):
    word = rng_words.get(key)
    if word is None:
        words, inverted = density
        rng = random.Random('%d:%d:%s:%s' % (SEED, words, inverted, key))
        word = (1 << BATCH_BITS) - 1
        for _ in range(words):
            word &= rng.getrandbits(BATCH_BITS)
        if inverted:
            word ^= (1 << BATCH_BITS) - 1
        rng_words[key] = word
    return word


def density_value(density):
    words, inverted = density
    return 1 - 2.0 ** -words if inverted else 2.0 ** -words


def simulate(design, density, compiled):
    """Words of every net, leaves drawn by name so that both netlists see the same values."""
    ones = (1 << BATCH_BITS) - 1
    words = {}
    leaf_words = {}
    on_stack = set()

    def value(net):
        if net in words:
            return words[net]
        if net.startswith('CONST_'):
            words[net] = ones if net.endswith('1') else 0
            return words[net]
        driver = design.driver.get(net)
        if driver is None:
            # functional mode: scan and test inputs low
            if net in ('scan_en', 'test_mode'):
                words[net] = 0
            else:
                words[net] = leaf_word('PORT:' + net, density, leaf_words)
            return words[net]
        name, pin = driver
        master, pins = design.instances[name]
        if design.is_leaf(name):
            base = leaf_word('REG:%s' % name, density, leaf_words)
            if master.startswith('sky130_sram'):
                base = leaf_word('MACRO:%s:%s' % (name, pin), density, leaf_words)
            words[net] = (base ^ ones) if pin.endswith('_N') else base
            return words[net]
        if net in on_stack:
            raise SystemExit('combinational loop through %s' % net)
        on_stack.add(net)
        cell = design.cells[master]
        inputs = {}
        for input_pin in cell['inputs']:
            inputs[input_pin] = value(pins[input_pin]) if input_pin in pins else 0
        key = (master, pin)
        if key not in compiled:
            compiled[key] = compile_function(cell['outputs'][pin], cell['inputs'])
        result = eval(compiled[key], {'ONES': ones}, {'v': inputs}) & ones
        on_stack.discard(net)
        words[net] = result
        return result

    return value


def cone(design, net, gates, reuse, reused):
    """Combinational gates that drive the net, down to leaves and to nets that the layout has."""
    stack = [net]
    while stack:
        net = stack.pop()
        if net in reuse:
            reused.add(net)
            continue
        driver = design.driver.get(net)
        if driver is None or design.is_leaf(driver[0]) or driver[0] in gates:
            continue
        gates.add(driver[0])
        master, pins = design.instances[driver[0]]
        for pin in design.cells[master]['inputs']:
            if pin in pins:
                stack.append(pins[pin])


def leaves_of(design, net, found):
    """Registers, macros and clock gates whose outputs reach the net through gates alone."""
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            continue
        if design.is_leaf(driver[0]):
            found.add(driver[0])
            continue
        master, pins = design.instances[driver[0]]
        for pin in design.cells[master]['inputs']:
            if pin in pins:
                stack.append(pins[pin])


def main():
    liberty, macro_liberty, old_path, new_path, layout_path, held_path, patch_path, report_path = sys.argv[1:9]
    with open(held_path) as source:
        held = set(line.strip() for line in source if line.strip())
    sys.setrecursionlimit(100000)
    cells = {}
    read_liberty(liberty, cells)
    read_liberty(macro_liberty, cells)
    old = Design(old_path, cells)
    new = Design(new_path, cells)
    layout = Design(layout_path, cells)

    old_registers = set(old.registers())
    new_registers = set(new.registers())
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    if removed:
        raise SystemExit('registers of the old netlist that the new one lacks: %s' % ' '.join(removed[:20]))

    # Registers are compared by their next state, so that a clock gate and an enable on the data
    # side are alike; asynchronous pins, macro inputs and output ports by their function.
    def next_state(design, value, name):
        master, pins = design.instances[name]
        ones = (1 << BATCH_BITS) - 1
        enable = ones
        for gate in design.clock_path(name)[1]:
            gate_pins = design.instances[gate][1]
            enable &= value(gate_pins['GATE']) | value(gate_pins.get('SCE', 'CONST_0'))
        data = value(pins['D'])
        if 'DE' in pins:
            enable &= value(pins['DE'])
        current = value(design.instances[name][1]['Q']) if 'Q' in pins else 0
        return (enable & data) | (~enable & current & ones)

    def enable_words(design, value, name):
        words = []
        for gate in design.clock_path(name)[1]:
            gate_pins = design.instances[gate][1]
            words.append(value(gate_pins['GATE']) | value(gate_pins.get('SCE', 'CONST_0')))
        return words

    changed = {}
    compiled = {}
    common = sorted(old_registers & new_registers)

    # a register that reads a new one changes, whatever the simulation shows
    added_set = set(added)
    for name in common:
        pins = new.instances[name][1]
        reached = set()
        for pin in ('D', 'DE'):
            if pin in pins:
                leaves_of(new, pins[pin], reached)
        if reached & added_set:
            changed[name] = 'reads a new register'
    for name in common:
        if old.clock_path(name)[0] != new.clock_path(name)[0]:
            changed[name] = 'clock port differs'
    for density in DENSITIES:
        old_value = simulate(old, density, compiled)
        new_value = simulate(new, density, compiled)
        for name in common:
            if name in changed:
                continue
            if next_state(old, old_value, name) != next_state(new, new_value, name):
                changed[name] = 'next state differs at one-density %g' % density_value(density)
                continue
            for pin in ('RESET_B', 'SET_B'):
                old_net = old.instances[name][1].get(pin)
                new_net = new.instances[name][1].get(pin)
                if (old_net is None) != (new_net is None) or (old_net and old_value(old_net) != new_value(new_net)):
                    changed[name] = '%s differs' % pin
        for name, (master, pins) in new.instances.items():
            if not master.startswith('sky130_sram'):
                continue
            for pin in new.cells[master]['inputs']:
                if pin in pins and new_value(pins[pin]) != old_value(old.instances[name][1][pin]):
                    raise SystemExit('macro input %s/%s changes; the ECO keeps the macros\' inputs' % (name, pin))
        for port, kind in new.ports.items():
            if kind == 'output' and new_value(port) != old_value(port):
                raise SystemExit('output port %s changes function; the ECO keeps every port' % port)

    # A changed register keeps its clock in the layout, so its enables must be the same.
    for density in DENSITIES[:1]:
        old_value = simulate(old, density, compiled)
        new_value = simulate(new, density, compiled)
        for name in changed:
            if enable_words(old, old_value, name) != enable_words(new, new_value, name):
                raise SystemExit('clock gating of changed register %s differs; the patch keeps clocks' % name)
    for name in added:
        if new.clock_path(name)[1]:
            raise SystemExit('new register %s is behind a clock gate; the patch adds none' % name)

    # functions of every net of the new netlist and of the layout, as digests over all batches
    def signatures(design):
        digests = {}
        seen = {}
        nets = sorted(design.driver)
        for density in DENSITIES:
            value = simulate(design, density, compiled)
            for net in nets:
                word = value(net)
                digest = digests.setdefault(net, hashlib.blake2b(digest_size=16))
                digest.update(word.to_bytes(BATCH_BITS // 8, 'little'))
                if density == DENSITIES[0]:
                    seen[net] = 0 < word < (1 << BATCH_BITS) - 1
        return {net: digest.hexdigest() for net, digest in digests.items()}, seen

    new_digest, new_seen = signatures(new)
    layout_digest, layout_seen = signatures(layout)
    layout_net = {}
    for net in sorted(layout_digest):
        driver = layout.driver[net]
        if not layout_seen[net] or layout.is_leaf(driver[0]) or net in held:
            continue
        layout_net.setdefault(layout_digest[net], net)
    reuse = {}
    for net, digest in new_digest.items():
        driver = new.driver[net]
        if new_seen[net] and not new.is_leaf(driver[0]) and digest in layout_net:
            reuse[net] = layout_net[digest]

    # cones of the changed sinks and of the new registers' inputs
    gates = set()
    reused = set()
    for name in changed:
        master, pins = new.instances[name]
        for pin in ('D', 'DE'):
            if pin in pins:
                cone(new, pins[pin], gates, reuse, reused)
    for name in added:
        master, pins = new.instances[name]
        for pin in new.cells[master]['inputs']:
            if pin in pins and pin not in ('CLK', 'CLK_N', 'RESET_B', 'SET_B'):
                cone(new, pins[pin], gates, reuse, reused)

    def reference(net):
        """A net of the patch: made by the patch, or a leaf's net in the layout."""
        if net in reuse:
            return 'net {%s}' % reuse[net]
        driver = new.driver.get(net)
        if driver is None:
            if net.startswith('CONST_'):
                raise SystemExit('constant %s on a patched pin; the patch has no tie cell for it' % net)
            return 'port %s' % net
        if driver[0] in gates:
            return 'new %s' % net
        return 'pin {%s} %s' % (driver[0], driver[1])

    # Two classes for each new register: the registers on its clock port without a clock gate
    # before or after, whose clock leaves it may join, and the registers on its reset net, whose
    # reset and scan-enable leaves it may join.
    classes = {}
    class_of = {}

    def class_index(key, members):
        if key not in classes:
            if not members:
                raise SystemExit('new register has no register of class %s' % (key,))
            classes[key] = (len(classes), members)
        return classes[key][0]

    for name in added:
        port, gates_between = new.clock_path(name)
        pins = new.instances[name][1]
        clock_key = ('clock', port)
        reset_key = ('reset', pins.get('RESET_B'), pins.get('SET_B'))
        clock_members = []
        reset_members = []
        if clock_key not in classes or reset_key not in classes:
            for other in common:
                if other in changed:
                    continue
                other_pins = new.instances[other][1]
                if old.clock_path(other) == (port, []) and new.clock_path(other) == (port, []):
                    clock_members.append(other)
                if (other_pins.get('RESET_B'), other_pins.get('SET_B')) == reset_key[1:]:
                    reset_members.append(other)
        class_of[name] = (class_index(clock_key, clock_members), class_index(reset_key, reset_members))

    order = sorted(gates)
    with open(patch_path, 'w') as target:
        target.write('# written by flow/eco_patch.py from %s and %s\n' % (old_path, new_path))
        target.write('set eco_registers {\n')
        for name in added:
            master, pins = new.instances[name]
            connections = []
            for pin in new.cells[master]['inputs']:
                if pin in pins and pin not in ('CLK', 'CLK_N', 'RESET_B', 'SET_B'):
                    connections.append('{%s {%s}}' % (pin, reference(pins[pin])))
            resets = [pin for pin in ('RESET_B', 'SET_B') if pin in pins]
            target.write('    {{%s} %s {%s} {%s} {%d %d}}\n' % (name, master, ' '.join(connections), ' '.join(resets), *class_of[name]))
        target.write('}\n')
        target.write('set eco_classes {\n')
        for key, (index, members) in sorted(classes.items(), key=lambda item: item[1][0]):
            target.write('    %d {%s}\n' % (index, ' '.join('{%s}' % member for member in members)))
        target.write('}\n')
        target.write('set eco_gates {\n')
        for name in order:
            master, pins = new.instances[name]
            connections = []
            for pin in new.cells[master]['inputs']:
                if pin in pins:
                    connections.append('{%s {%s}}' % (pin, reference(pins[pin])))
            outputs = ['{%s {%s}}' % (pin, net) for pin, net in sorted(pins.items()) if pin in new.cells[master]['outputs']]
            target.write('    {{%s} %s {%s} {%s}}\n' % (name, master, ' '.join(connections), ' '.join(outputs)))
        target.write('}\n')
        target.write('set eco_sinks {\n')
        for name in sorted(changed):
            pins = new.instances[name][1]
            for pin in ('D', 'DE'):
                if pin in pins:
                    target.write('    {{%s} %s {%s}}\n' % (name, pin, reference(pins[pin])))
        target.write('}\n')

    with open(report_path, 'w') as target:
        target.write('registers: %d before, %d after, %d added\n' % (len(old_registers), len(new_registers), len(added)))
        target.write('changed sinks: %d\n' % len(changed))
        target.write('gates of the cones: %d\n' % len(gates))
        target.write('nets of the cones that the layout has: %d\n' % len(reused))
        target.write('simulated: %d batches of %d random bits a leaf, one-densities %s\n'
                     % (len(DENSITIES), BATCH_BITS, ' '.join('%g' % (1 - 2.0 ** -k if inverted else 2.0 ** -k) for k, inverted in DENSITIES)))
        for name in added:
            target.write('added %s %s\n' % (name, new.instances[name][0]))
        for name in sorted(changed):
            target.write('changed %s: %s\n' % (name, changed[name]))
        masters = {}
        for name in gates:
            masters[new.instances[name][0]] = masters.get(new.instances[name][0], 0) + 1
        for master in sorted(masters):
            target.write('gate %s %d\n' % (master, masters[master]))


if __name__ == '__main__':
    main()
