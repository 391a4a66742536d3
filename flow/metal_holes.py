import os
import sys

import klayout.db as db

# drawing layers of the routing metals, by the names that the routes use
LAYERS = {"met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20)}


def read_layout(def_file):
    tech = db.Technology()
    tech.load(os.environ["PLATFORM_DIR"] + "/sky130hd.lyt")
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    kit = os.environ["KIT_DIR"]
    lefdef.lef_files = [os.path.abspath(kit + name) for name in ("/tech.lef", "/cells.lef", "/macro.lef")]
    lefdef.read_lef_with_def = False
    lefdef.net_property_name = "NET"
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def nets_over(layout, top, index, box):
    """net names of the routed shapes on a layer that touch a box, and whether a cell's own shape
    touches it (a via's cell does not count)"""
    nets = {shape.property("NET") for shape in top.shapes(index).each_touching(box)}
    in_cell = False
    for instance in top.each_touching_inst(box):
        cell = instance.cell
        if cell.name.startswith("VIA") or cell.name.startswith("via"):
            continue
        local = instance.trans.inverted() * box
        if not cell.shapes(index).is_empty() and any(True for _ in cell.begin_shapes_rec_touching(index, local).each()):
            in_cell = True
    return nets, in_cell


def main(def_file, limits):
    layout = read_layout(def_file)
    top = layout.top_cell()
    for name, limit in limits.items():
        index = layout.find_layer(*LAYERS[name])
        if index is None:
            sys.exit(f"metal_holes: no {name} in {def_file}")
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        for hole in region.holes().each():
            area = hole.area() * layout.dbu * layout.dbu
            if area >= limit:
                continue
            box = hole.bbox()
            nets, in_cell = nets_over(layout, top, index, box.enlarged(1, 1))
            corners = " ".join(str(value) for value in (box.left, box.bottom, box.right, box.top))
            if len(nets) == 1 and None not in nets and not in_cell:
                print(f"fill {next(iter(nets))} {name} {corners} {area:.4f}")
            else:
                names = " ".join(sorted(str(net) for net in nets)) + (" and a cell" if in_cell else "")
                print(f"between {{{names}}} {name} {corners} {area:.4f}")


if __name__ == "__main__":
    if len(sys.argv) < 4 or len(sys.argv) % 2:
        sys.exit("usage: metal_holes.py DEF LAYER AREA [LAYER AREA ...]")
    pairs = sys.argv[2:]
    main(sys.argv[1], {pairs[k]: float(pairs[k + 1]) for k in range(0, len(pairs), 2)})
