#!/usr/bin/env python3
"""Layout picture of a placed or routed DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLORS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
          "#e377c2", "#7f7f7f", "#bcbd22", "#17becf", "#393b79", "#637939"]


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path, errors="replace").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    components = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orientation = match.groups()
        components.append((name, master, int(x) / units, int(y) / units, orientation))
    return die, components


def group_of(name, depth):
    parts = re.split(r"[./]", name.replace("\\", ""))
    return ".".join(parts[:depth]) if len(parts) > depth else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the masters' sizes")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that choose a colour")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--mark", action="append", default=[],
                        help="NAME_REGEX=#RRGGBB: draw matching cells enlarged by 12 um in that colour, on top")
    arguments = parser.parse_args()

    # read the placement
    print(f"reading {arguments.def_file}", flush=True)
    sizes = read_sizes(arguments.lef)
    die, components = read_def(arguments.def_file)
    if not components:
        print("no placed components found", flush=True)
        return 1
    print(f"{len(components)} placed components", flush=True)

    # draw one layer for each group and one for the macros
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("picture")
    outline = layout.layer(1000, 0)
    top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))
    macro_layer = layout.layer(1001, 0)
    marks = []
    for mark in arguments.mark:
        pattern, colour = mark.rsplit("=", 1)
        marks.append((re.compile(pattern), colour))
    mark_layers = [layout.layer(2000 + index, 0) for index in range(len(marks))]
    groups = {}
    missing = set()
    for name, master, x, y, orientation in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if width * height > 2000.0:
            top.shapes(macro_layer).insert(box)
            continue
        marked = [index for index, (pattern, _) in enumerate(marks) if pattern.match(name)]
        if marked:
            top.shapes(mark_layers[marked[0]]).insert(box.enlarged(12, 12))
            continue
        group = group_of(name, arguments.depth)
        if group not in groups:
            groups[group] = layout.layer(len(groups) + 1, 0)
        top.shapes(groups[group]).insert(box)
    if missing:
        print(f"no size for {len(missing)} masters, for example {sorted(missing)[:3]}", flush=True)
        return 1

    # colour the layers
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.clear_layers()
    for position, (group, layer) in enumerate(sorted(groups.items())):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = int(COLORS[position % len(COLORS)][1:], 16)
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 0
        properties.name = group
        view.insert_layer(view.end_layers(), properties)
        print(f"  {group}: {COLORS[position % len(COLORS)]}", flush=True)
    for layer_number, color, pattern in ((1001, 0x303030, 5), (1000, 0x000000, 1)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer_number}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)
    for index, (pattern, colour) in enumerate(marks):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{2000 + index}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 0
        properties.name = pattern.pattern
        view.insert_layer(view.end_layers(), properties)
        print(f"  marked {pattern.pattern}: {colour}", flush=True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(die[0], die[1], die[2], die[3]).enlarged(5, 5))
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0])) + 10
    view.save_image(arguments.picture, arguments.width, height)
    print(f"wrote {arguments.picture} ({arguments.width} x {height})", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
