#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--lef-only", default="")
    parser.add_argument("--block-gds", nargs="+", default=[])
    return parser.parse_args()


def via_count(def_file):
    # Vias of the routed nets and the supply grid, as the DEF places them.
    count = 0
    in_wiring = False
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                in_wiring = True
            elif words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                in_wiring = False
            elif in_wiring:
                count += sum(1 for word in re.findall(r"\)\s+(\S+)", line) if word not in ("(", "MASK", "RECT", ";") and not word.startswith("+"))
    return count


def die_area(def_file):
    # Die outline of the DEF in microns, from its rectangle.
    units = None
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) == 4:
                    return db.DBox(*numbers)
            elif words[:1] == ["COMPONENTS"]:
                break
    return None


def supply_rectangles(lef_files, macro):
    # Rectangles of the macro's POWER and GROUND pins in its LEF, in microns.
    rectangles = []
    for path in lef_files:
        in_macro = in_pin = supply = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:2] == ["MACRO", macro]:
                    in_macro = True
                elif in_macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    in_macro = False
                elif in_macro and words[:1] == ["PIN"]:
                    in_pin, supply = True, False
                elif in_macro and in_pin and words[:1] == ["USE"]:
                    supply = words[1] in ("POWER", "GROUND")
                elif in_macro and in_pin and supply and words[:1] == ["RECT"]:
                    rectangles.append(tuple(float(value) for value in words[1:5]))
                elif in_macro and words[:1] == ["END"] and in_pin and len(words) == 2:
                    in_pin = False
    return rectangles


def prepare_sram_view(layout, cell, lef_files, trim_um, width_um, spacing_um):
    # The SRAMs have no layout, so the GDS holds their LEF view, whose pins would break the deck at every
    # SRAM. The supply bars end 24 nm short of the edge, in line with the signal pins there, so they are
    # drawn shorter at both ends by the trim, which keeps the supply vias on them. A signal pin narrower
    # than the M4 width is widened into the macro where the bars leave room, since a pin that no wire
    # covers (an unused output) would stand alone.
    bars = {db.DBox(*rectangle).to_itype(layout.dbu) for rectangle in supply_rectangles(lef_files, cell.name)}
    trim = round(trim_um / layout.dbu)
    width = round(width_um / layout.dbu)
    spacing = round(spacing_um / layout.dbu)
    outline = cell.bbox()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype != PIN_DATATYPE:
            continue
        shapes = cell.shapes(index)
        trimmed = []
        for shape in [shape for shape in shapes.each() if not shape.is_text() and shape.bbox() in bars]:
            box = shape.bbox()
            shape.box = db.Box(box.left + trim, box.bottom, box.right - trim, box.top)
            trimmed.append(shape.bbox())
        for shape in [shape for shape in shapes.each() if not shape.is_text() and shape.bbox() not in trimmed]:
            box = shape.bbox()
            if box.width() >= width:
                continue
            if box.left == outline.left:
                wide = db.Box(box.left, box.bottom, box.left + width, box.top)
            elif box.right == outline.right:
                wide = db.Box(box.right - width, box.bottom, box.right, box.top)
            else:
                continue
            room = wide.enlarged(spacing, 0)
            if not any(room.overlaps(bar) for bar in trimmed):
                shape.box = wide
    return len(bars)


def main():
    options = arguments()
    lef_only = re.compile(options.lef_only) if options.lef_only else None

    # DEF
    # The LEF files are given with full paths, since the technology file's own paths count from the DEF's
    # folder and a DEF read elsewhere would lose its vias with only a warning. A LEF named by a relative
    # path was not found, and each partition became an empty macro, which placed the mirrored ones off
    # their outline by their own size.
    lef_files = [os.path.abspath(path) for path in options.lef]
    missing = [path for path in lef_files if not os.path.isfile(path)]
    if missing:
        sys.exit(f"merge_gds: no LEF file {', '.join(missing)}")
    technology = db.Technology()
    technology.load(options.tech)
    load_options = technology.load_layout_options
    load_options.lefdef_config.lef_files = lef_files
    load_options.lefdef_config.read_lef_with_def = False
    load_options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(options.def_file, load_options)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {options.top} in {options.def_file}")

    # CELL LAYOUTS
    # Cells other than vias lose their LEF view and take the kit's layout. The SRAMs have no layout in
    # the kit and keep their LEF view (pins and outline).
    kept = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if lef_only and lef_only.fullmatch(cell.name):
            if not prepare_sram_view(layout, cell, options.lef, 0.02, 0.044, 0.04):
                sys.exit(f"merge_gds: no supply pins of {cell.name} in the LEF files")
            kept.add(cell.name)
            continue
        cell.clear()
    for path in options.gds:
        layout.read(path)

    # HARDENED PARTITIONS
    # Each partition's own GDS fills its cell, the one cell that the kit's layouts leave empty. The cells
    # that the top holds already, the kit's cells and the vias, which are named by their shape, are not
    # read again.
    if options.block_gds:
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index() and cell.is_empty():
                cell.ghost_cell = True
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        for path in options.block_gds:
            layout.read(path, block_options)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(options.top).copy_tree(top)
    result_top = result.cell(options.top)

    # CHECKS
    failures = []
    used = {result.cell(index).name for index in result_top.called_cells()}
    for name in sorted(used):
        cell = result.cell(name)
        if cell.is_empty() or cell.bbox().empty():
            failures.append(f"cell {name} has no layout")
    for cell in result.top_cells():
        if cell.name != options.top:
            failures.append(f"cell {cell.name} is placed nowhere")
    die = die_area(options.def_file)
    if die is None:
        failures.append(f"no die area in {options.def_file}")
    else:
        outside = [result.cell(instance.cell_index).name for instance in result_top.each_inst()
                   if not instance.dbbox().empty()
                   and not (die.contains(instance.dbbox().p1) and die.contains(instance.dbbox().p2))]
        if outside:
            failures.append(f"{len(outside)} instances reach out of the die, first {outside[0]}")
    vias = [name for name in used if name.startswith("VIA")]
    via_instances = sum(1 for instance in result_top.each_inst() if result.cell(instance.cell_index).name.startswith("VIA"))
    expected_vias = via_count(options.def_file)
    print(f"merge_gds: {len(used)} cells, {len(vias)} via cells, {via_instances} via instances, {expected_vias} vias in the DEF")
    print(f"merge_gds: LEF views kept for {', '.join(sorted(kept)) or 'none'}")
    print(f"merge_gds: partitions from {', '.join(options.block_gds) or 'none'}")
    if not vias or via_instances < expected_vias:
        failures.append(f"{via_instances} via instances for {expected_vias} vias in the DEF")

    # Without timestamps the same layout streams to the same bytes, which sign-off's hash of a
    # partition's GDS compares between the partition's own run and the top's.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    result.write(options.out, save)
    for failure in failures:
        print(f"merge_gds: {failure}")
    if failures:
        sys.exit(1)
    print(f"merge_gds: wrote {options.out}")


if __name__ == "__main__":
    main()
