import sys

import klayout.db as db


def main(gds_file, top_name):
    layout = db.Layout()
    layout.read(gds_file)
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.top_cell() if len(tops) == 1 else None
    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    print(f"gds: {gds_file}, top cells {' '.join(tops)}, {layout.cells()} cells, {len(layers)} layers")
    print("gds: layers " + " ".join(f"{layer}/{datatype}" for layer, datatype in layers))
    failed = False
    if top is None or top.name != top_name:
        print(f"FAIL gds: one top cell {top_name} expected")
        failed = True
    else:
        box = top.dbbox()
        print(f"gds: {top_name} {box.width():.2f} x {box.height():.2f} um, {sum(1 for _ in top.each_inst())} instances")
    if empty:
        print(f"FAIL gds: {len(empty)} cells without shapes, first {empty[0]}")
        failed = True
    if not failed:
        print("PASS gds")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_gds.py GDS TOP")
    sys.exit(main(*sys.argv[1:]))
