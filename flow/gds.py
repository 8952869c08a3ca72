#!/usr/bin/env python3
"""Stream the final DEF to GDS with the kit's cell layouts, in KLayout."""

import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print("usage: gds.py FINAL.def OUT.gds", file=sys.stderr)
        return 2
    def_path, gds_path = sys.argv[1:]
    platform_dir = os.environ["PLATFORM_DIR"]
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    cell_gds = os.environ["CELL_GDS"].split()

    technology = db.Technology()
    technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths are given whole, since the technology's own count from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False

    # Standard cells take the kit's layouts; the memories have none and keep their LEF pins
    macro_layouts = []
    for path in cell_gds:
        layout = db.Layout()
        layout.read(path)
        macro_layouts.append(layout)
    config.macro_layouts = macro_layouts
    config.macro_resolution_mode = 0

    # Pin layers as the technology's layer map names them, such as M4.PIN : 40/251
    pin_layers = set()
    for line in config.layer_map.to_string().splitlines():
        name, _, target = line.partition(":")
        if name.strip().endswith(".PIN"):
            layer, _, datatype = target.strip().partition("/")
            pin_layers.add((int(layer), int(datatype)))

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Port pins are metal too: the pin shapes go onto the drawn layer of their metal
    copied = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if (info.layer, info.datatype) not in pin_layers:
            continue
        drawn = layout.layer(info.layer, 0)
        for shape in top.shapes(layer_index).each():
            if not shape.is_text():
                top.shapes(drawn).insert(shape)
                copied += 1

    # Checks on what was streamed: every cell has a layout, memories aside, and wires have vias
    kit_cells = set()
    for kit in macro_layouts:
        kit_cells.update(cell.name for cell in kit.each_cell())
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    missing = sorted(name for name in placed if name not in kit_cells and not name.startswith("fakeram")
                     and not name.startswith("VIA") and not name.startswith("via"))
    memories = sum(count for name, count in placed.items() if name.startswith("fakeram"))

    # Via cuts sit in their own via cells, so they are counted from the top down
    cuts = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.name.startswith("V") and info.datatype == 0 and info.name[1:].isdigit():
            iterator = top.begin_shapes_rec(layer_index)
            iterator.max_depth = 1
            while not iterator.at_end():
                cuts += 1
                iterator.next()

    print(f"gds: {sum(placed.values())} instances of {len(placed)} cells, {memories} memories, "
          f"{cuts} via cuts in the top wiring, {copied} port pin shapes copied to metal")
    if missing:
        print(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}", file=sys.stderr)
        return 1
    # 14 memories, or the count that the configuration's RSB_MACRO_COUNT gives
    expected = int(os.environ.get("RSB_MACRO_COUNT", "14"))
    if memories != expected or cuts == 0:
        print(f"gds: expected {expected} memories and the signal vias", file=sys.stderr)
        return 1

    # No dates in the file, so that the same DEF gives the same bytes
    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    writer.gds2_write_timestamps = False
    layout.write(gds_path, writer)
    print(f"gds: wrote {gds_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
