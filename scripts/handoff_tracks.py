import os
import re
import sys

import klayout.db as db

# met4 drawing and pin shapes in the kit's layer map
LAYERS = [(71, 20), (71, 16)]
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"


# the reserved tracks as the rule script wrote them into the run-time kit
def read_rules(kit_dir):
    rules = {}
    for line in open(os.path.join(kit_dir, "rules.tcl")):
        found = re.match(r"set rule\((reserved_pitch|reserved_offset|reserved_half_width)\) (\S+)", line)
        if found:
            rules[found.group(1)] = float(found.group(2))
    if len(rules) != 3:
        sys.exit(f"tracks: {kit_dir}/rules.tcl lacks the reserved tracks")
    return rules["reserved_pitch"], rules["reserved_offset"], rules["reserved_half_width"]


KIT_DIR = os.environ.get("KIT_DIR", "build/kit")
PITCH, OFFSET, HALF_WIDTH = read_rules(KIT_DIR)


def read_obstructions(lef_file, layer_name):
    size = None
    rects = []
    in_obs = False
    layer = None
    for line in open(lef_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "END":
            in_obs = False
        elif in_obs and words[0] == "LAYER":
            layer = words[1]
        elif in_obs and words[0] == "RECT" and layer == layer_name:
            rects.append(tuple(float(value) for value in words[1:5]))
    return size, rects


def layer_region(layout, cell, skip=None):
    region = db.Region()
    for number, datatype in LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = cell.begin_shapes_rec(index)
        if skip is not None:
            shapes.unselect_cells([skip])
        region += db.Region(shapes)
    return region


# pins and obstructions of a macro's abstract on one layer, in the macro's own microns
def read_macro_shapes(lef_file, layer_name):
    rects = []
    layer = None
    for line in open(lef_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer == layer_name:
            rects.append(db.DBox(*(float(value) for value in words[1:5])))
    return rects


# the layer's least spacing and the width from which its wide-metal spacing applies
def read_spacing(tech_lef, layer_name):
    rows = []
    inside = table = False
    for line in open(tech_lef):
        words = line.split()
        if words[:2] == ["LAYER", layer_name]:
            inside = True
        elif inside and words[:1] == ["END"]:
            break
        elif inside and words[:1] == ["SPACINGTABLE"]:
            table = True
        elif table and words[:1] == ["WIDTH"] and len(words) >= 3:
            rows.append((float(words[1]), float(words[2].rstrip(";"))))
    if len(rows) < 2:
        sys.exit(f"tracks: {tech_lef} has no spacing table for {layer_name}")
    return rows[0][1], rows[-1][0], rows[-1][1]


def main(gds_file, lef_file, out_file):
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    dbu = layout.dbu

    # The chip's router sees the macro by its abstract, which obstructs more of met4 than the
    # macro's drawn metal, so a track counts as crossed where either meets it.
    macro_cell = layout.cell(MACRO)
    if macro_cell is None:
        sys.exit(f"tracks: no {MACRO} in {gds_file}")
    block_metal = layer_region(layout, top, macro_cell.cell_index()).merged()
    drawn = layer_region(layout, macro_cell)
    abstract = db.Region()
    for box in read_macro_shapes(os.path.join(KIT_DIR, "macro.lef"), "met4"):
        abstract.insert(box.to_itype(dbu))
    macro_drawn = db.Region()
    macro_abstract = db.Region()
    macro_count = 0
    for instance in top.each_inst():
        if instance.cell.name == MACRO:
            macro_count += 1
            macro_drawn += drawn.transformed(instance.cplx_trans)
            macro_abstract += abstract.transformed(instance.cplx_trans)
    if macro_count == 0:
        sys.exit(f"tracks: no instance of {MACRO} in {gds_file}")
    macro_metal = (macro_drawn + macro_abstract).merged()
    everything = (block_metal + macro_metal).merged()
    drawn_only = 0

    # The abstract's obstruction carries the least width, so the block's metal beside a free
    # track must be narrower than the wide-metal width.
    least_spacing, wide_width, wide_spacing = read_spacing(os.path.join(KIT_DIR, "tech.lef"), "met4")
    wide_metal = block_metal.sized(-int(round(wide_width / 2 / dbu))).sized(int(round(wide_width / 2 / dbu)))
    reach = HALF_WIDTH - least_spacing + wide_spacing
    wide_near = []

    size, obstructions = read_obstructions(lef_file, "met4")
    if size is None or not obstructions:
        sys.exit(f"tracks: {lef_file} has no size or no met4 obstruction")
    width, height = size
    box = top.dbbox()
    if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
        sys.exit(f"tracks: the abstract is {width} x {height} um, the layout {box.width():.2f} x {box.height():.2f} um")

    free, by_macro, by_block, covered, open_blocked = [], [], [], [], []
    k = 0
    while OFFSET + k * PITCH + HALF_WIDTH <= width:
        centre = round(OFFSET + k * PITCH, 3)
        left, right = centre - HALF_WIDTH, centre + HALF_WIDTH
        strip = db.Region(db.DBox(left, 0, right, height).to_itype(dbu))
        crossed_by_macro = not (macro_metal & strip).is_empty()
        if crossed_by_macro and (macro_drawn & strip).is_empty() and (block_metal & strip).is_empty():
            drawn_only += 1
        crossed = crossed_by_macro or not (everything & strip).is_empty()
        obstructed = any(x0 < right - 0.0005 and x1 > left + 0.0005 for x0, y0, x1, y1 in obstructions)
        if not crossed:
            free.append(centre)
            near = db.Region(db.DBox(centre - reach, 0, centre + reach, height).to_itype(dbu))
            if not (wide_metal & near).is_empty():
                wide_near.append(centre)
            if obstructed:
                covered.append(centre)
        else:
            (by_macro if crossed_by_macro else by_block).append(centre)
            # a crossed track that the abstract leaves wholly open would let the chip route over metal
            spans = sorted((y0, y1) for x0, y0, x1, y1 in obstructions if x0 <= left + 0.0005 and x1 >= right - 0.0005)
            if not spans or spans[0][0] > 0.0005 or max(y1 for y0, y1 in spans) < height - 0.0005:
                open_blocked.append(centre)
        k += 1

    with open(out_file, "w") as out:
        out.write(f"# generated by scripts/handoff_tracks.py from {gds_file} and {lef_file}\n")
        out.write("# centre_um status\n")
        for centre in free:
            out.write(f"{centre:.3f} free\n")
        for centre in by_macro:
            out.write(f"{centre:.3f} macro\n")
        for centre in by_block:
            out.write(f"{centre:.3f} block\n")

    print(f"tracks: {k} reserved met4 tracks at x = {OFFSET} + k * {PITCH} um, {macro_count} macros")
    print(f"tracks: {len(free)} free from edge to edge, {len(by_macro)} crossed by macro metal, {len(by_block)} by block metal only")
    print(f"tracks: {drawn_only} of those crossed by macro metal meet only the macro's abstract, not its drawn met4")
    for first, last, count in runs(free):
        print(f"  free {first:.2f} to {last:.2f} um ({count} tracks)")
    for first, last, count in runs(by_macro):
        print(f"  macro {first:.2f} to {last:.2f} um ({count} tracks)")
    failed = False
    if covered:
        failed = True
        print(f"FAIL free tracks under the abstract's met4 obstruction: {len(covered)}, first at {covered[0]:.2f} um")
    if open_blocked:
        failed = True
        print(f"FAIL crossed tracks left open in the abstract: {len(open_blocked)}, first at {open_blocked[0]:.2f} um")
    if wide_near:
        failed = True
        print(f"FAIL metal of {wide_width} um or wider within {reach:.2f} um of a free track: {len(wide_near)}, first at {wide_near[0]:.2f} um")
    if not failed:
        print(f"PASS every free track is open in {lef_file}, and every other is obstructed")
    return 1 if failed else 0


def runs(centres):
    found = []
    for centre in centres:
        if found and abs(centre - found[-1][1] - PITCH) < 0.001:
            found[-1][1] = centre
            found[-1][2] += 1
        else:
            found.append([centre, centre, 1])
    return found


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_tracks.py GDS LEF OUT")
    sys.exit(main(*sys.argv[1:]))
