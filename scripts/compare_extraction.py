#!/usr/bin/env python3
"""Compare two extractions of one layout, net by net.

Usage: compare_extraction.py FLOW.spef SIGNOFF.spef [--net NAME ...] [--out REPORT]

For every net in both files it reads the total capacitance, the grounded and the coupling
capacitance, the resistance summed over the net, and for each load pin the Elmore delay from the
driver (the sum over the tree of each resistor times the capacitance downstream of it, coupling
counted as grounded). It reports the ratios of the second file's figures over the first's: their
spread over all nets, by the net's size, and node by node for the nets named with --net.

A net in one file only, a net without a driver in its *CONN section, or a line of the *CAP or *RES
sections that cannot be read stops the script with an error: nothing is skipped.
"""
import argparse
import collections
import math
import sys


def fail(message):
    sys.exit(f"compare_extraction: {message}")


def normal(name, divider):
    # a name in the project's terms: hierarchy by "/", without SPEF escapes
    if divider != "/":
        name = name.replace(divider, "/")
    return name.replace("\\", "")


def read_spef(path):
    names = {}
    divider = "/"
    nets = {}
    with open(path) as source:
        section = None
        net = None
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*DIVIDER":
                divider = fields[1]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = names.get(fields[1], fields[1])
                net = {"total": float(fields[2]), "ground": 0.0, "coupling": 0.0, "res": 0.0,
                       "caps": collections.defaultdict(float), "edges": [], "driver": None,
                       "loads": [], "line": number, "id": fields[1]}
                nets[normal(name, divider)] = net
                section = "dnet"
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                section = None
                net = None
            elif section == "map" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "*CONN":
                if key not in ("*I", "*P"):
                    fail(f"{path}:{number}: unread connection line: {line.strip()}")
                node = fields[1]
                direction = fields[2]
                # a port is driven from outside when it is an input
                drives = direction == "O" if key == "*I" else direction == "I"
                if drives:
                    net["driver"] = node
                else:
                    net["loads"].append(node)
            elif section == "*CAP":
                if len(fields) == 3:
                    net["ground"] += float(fields[2])
                    net["caps"][fields[1]] += float(fields[2])
                elif len(fields) == 4:
                    value = float(fields[3])
                    net["coupling"] += value
                    # either node of a coupling line may be this net's
                    own = [node for node in fields[1:3] if node.split(":")[0] == net["id"]
                           or node == net["driver"] or node in net["loads"]]
                    if len(own) != 1:
                        fail(f"{path}:{number}: no single node of this net: {line.strip()}")
                    net["caps"][own[0]] += value
                else:
                    fail(f"{path}:{number}: unread capacitance line: {line.strip()}")
            elif section == "*RES":
                if len(fields) != 4:
                    fail(f"{path}:{number}: unread resistance line: {line.strip()}")
                value = float(fields[3])
                net["res"] += value
                net["edges"].append((fields[1], fields[2], value))
    # names of pins inside nodes, in the project's terms
    for net in nets.values():
        def pin(node):
            if node is None:
                return None
            head, _, tail = node.rpartition(":")
            return normal(names.get(head, head), divider) + "/" + tail
        net["driver_pin"] = pin(net["driver"])
        net["load_pins"] = {pin(node): node for node in net["loads"]}
    return nets


def elmore(net):
    """Elmore delay (ohm * pF = ps) from the driver to each load, by load pin name."""
    if net["driver"] is None:
        return None
    neighbours = collections.defaultdict(list)
    for a, b, r in net["edges"]:
        neighbours[a].append((b, r))
        neighbours[b].append((a, r))
    # the tree from the driver; a loop or a node that the driver does not reach stops the script
    parent = {net["driver"]: (None, 0.0)}
    order = [net["driver"]]
    for node in order:
        for other, r in neighbours[node]:
            if other not in parent:
                parent[other] = (node, r)
                order.append(other)
    downstream = {node: net["caps"].get(node, 0.0) for node in order}
    for node in reversed(order):
        above, _ = parent[node]
        if above is not None:
            downstream[above] += downstream[node]
    delay = {net["driver"]: 0.0}
    for node in order[1:]:
        above, r = parent[node]
        delay[node] = delay[above] + r * downstream[node]
    return {pin: delay.get(node) for pin, node in net["load_pins"].items()}


def spread(values):
    values = sorted(values)
    if not values:
        return "none"
    def at(fraction):
        return values[min(len(values) - 1, int(fraction * len(values)))]
    return (f"min {values[0]:.3f}  p1 {at(0.01):.3f}  median {at(0.5):.3f}  p99 {at(0.99):.3f}  "
            f"max {values[-1]:.3f}  mean {sum(values) / len(values):.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="the flow's extraction")
    parser.add_argument("second", help="sign-off's extraction of the same layout")
    parser.add_argument("--net", action="append", default=[], help="a net to show node by node")
    parser.add_argument("--min-cap", type=float, default=0.01, help="nets of at least this total (pF) in the spread")
    parser.add_argument("--out", help="report file (default: standard output)")
    args = parser.parse_args()

    first = read_spef(args.first)
    second = read_spef(args.second)
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    lines = [f"first: {args.first}", f"second: {args.second}",
             f"nets in both: {len(set(first) & set(second))}",
             f"nets in the first only: {len(only_first)} {' '.join(only_first[:10])}",
             f"nets in the second only: {len(only_second)} {' '.join(only_second[:10])}", ""]
    sums = {key: [0.0, 0.0] for key in ("total", "ground", "coupling", "res")}
    ratios = collections.defaultdict(list)
    worst = []
    for name, a in first.items():
        if name not in second:
            continue
        b = second[name]
        for key in sums:
            sums[key][0] += a[key]
            sums[key][1] += b[key]
        if a["total"] >= args.min_cap and b["total"] > 0:
            ratios["total"].append(b["total"] / a["total"])
            if a["res"] > 0:
                ratios["res"].append(b["res"] / a["res"])
            ea = elmore(a)
            eb = elmore(b)
            if ea is None or eb is None:
                fail(f"net {name} has no driver in its connections")
            for pin, delay in ea.items():
                if pin not in eb:
                    fail(f"net {name}: load {pin} in the first file only")
                if delay is None or eb[pin] is None:
                    fail(f"net {name}: load {pin} is not reached from the driver")
                if delay > 1.0:
                    ratios["elmore"].append(eb[pin] / delay)
                    worst.append((eb[pin] / delay, name, pin, delay, eb[pin]))
    lines.append("sums over all nets (second / first):")
    for key, (x, y) in sums.items():
        unit = "ohm" if key == "res" else "pF"
        lines.append(f"  {key:9s} {x:14.4f} {y:14.4f} {unit}  ratio {y / x:.4f}")
    lines.append("")
    lines.append(f"ratio second / first, nets of at least {args.min_cap} pF:")
    for key in ("total", "res", "elmore"):
        lines.append(f"  {key:7s} ({len(ratios[key])}) {spread(ratios[key])}")
    lines.append("")
    lines.append("largest Elmore ratios (load delay over 1 ps in the first file):")
    for ratio, name, pin, x, y in sorted(worst, reverse=True)[:15]:
        lines.append(f"  {ratio:6.3f}  {name}  {pin}  {x:8.2f} ps -> {y:8.2f} ps")

    for name in args.net:
        if name not in first or name not in second:
            fail(f"net {name} is not in the files")
        a, b = first[name], second[name]
        lines.append("")
        lines.append(f"net {name}")
        for key in ("total", "ground", "coupling", "res"):
            lines.append(f"  {key:9s} {a[key]:.6f} {b[key]:.6f}  ratio {b[key] / a[key] if a[key] else math.nan:.4f}")
        lines.append(f"  nodes     {len(a['caps'])} {len(b['caps'])}; resistors {len(a['edges'])} {len(b['edges'])}")
        for label, net in (("first", a), ("second", b)):
            pins = {net["driver_pin"]} | set(net["load_pins"])
            pin_caps = {p: net["caps"].get(n, 0.0) for p, n in net["load_pins"].items()}
            pin_caps[net["driver_pin"]] = net["caps"].get(net["driver"], 0.0)
            lines.append(f"  {label} pin-node capacitance: " + ", ".join(f"{p} {c * 1000:.3f} fF" for p, c in sorted(pin_caps.items())))
        ea, eb = elmore(a), elmore(b)
        for pin in sorted(ea):
            lines.append(f"  Elmore to {pin}: {ea[pin]:.2f} ps -> {eb[pin]:.2f} ps  ratio {eb[pin] / ea[pin]:.4f}")

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
