import os
import sys

import klayout.db as db

# pin shapes on these layers are copied from datatype 16 to 20, so that wires reaching a pin
# end on drawn metal
PIN_LAYERS = [67, 68, 69, 70, 71, 72]


def main(def_file, out_file):
    pdk = os.environ["PDK_ROOT"] + "/sky130A/libs.ref"
    platform = os.environ["PLATFORM_DIR"]
    kit = os.environ["KIT_DIR"]

    tech = db.Technology()
    tech.load(platform + "/sky130hd.lyt")
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(kit + name) for name in ("/tech.lef", "/cells.lef", "/macro.lef")]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.called_cells()}

    # the cells' own layouts replace their abstracts
    sources = [
        pdk + "/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds",
        pdk + "/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds",
    ]
    found = set()
    for source in sources:
        library = db.Layout()
        library.read(source)
        for cell in library.each_cell():
            if cell.name not in placed or cell.name.startswith("VIA_"):
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            found.add(cell.name)

    missing = sorted(name for name in placed - found if not name.startswith("VIA_"))
    if missing:
        sys.exit("gds: no layout for " + " ".join(missing))

    for number in PIN_LAYERS:
        pin = layout.find_layer(number, 16)
        if pin is None:
            continue
        drawing = layout.layer(number, 20)
        top.shapes(drawing).insert(top.shapes(pin))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(out_file)
    print(f"gds: {out_file}, {len(found)} cells from their own layouts")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DEF GDS")
    main(*sys.argv[1:])
