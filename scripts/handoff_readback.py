#!/usr/bin/env python3
"""Readback of the hand-off views."""

import argparse
import collections
import csv
import os
import re
import sys

INTERFACES = [
    ("GRAM", re.compile(r"gram_")),
    ("line strobe", re.compile(r"line_")),
    ("source drivers", re.compile(r"sd_")),
    ("host", re.compile(r"host_(valid|pixel|ready)")),
    ("APB", re.compile(r"apb_p")),
]


def fail(message):
    print(f"readback: FAIL: {message}")
    sys.exit(1)


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def interface_of(port):
    for name, pattern in INTERFACES:
        if pattern.match(port):
            return name
    return None


def read_lef(path):
    macro = None
    pins = collections.defaultdict(lambda: collections.defaultdict(set))
    directions = {}
    pin = None
    layer = None
    scale = 1000
    size = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and not pin:
            size = (round(float(words[1]) * scale), round(float(words[3]) * scale))
        elif words[0] == "MACRO":
            if macro:
                fail(f"{path} holds more than one macro")
            macro = words[1]
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin]
        elif words[0] == "DIRECTION" and pin:
            directions[pin] = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            if layer is None or len(words) != 5:
                fail(f"{path}:{number}: cannot read {line.strip()}")
            pins[pin][layer].add(tuple(round(float(value) * scale) for value in words[1:]))
        elif words[0] == "POLYGON" and pin:
            fail(f"{path}:{number}: pin polygons are not read")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            layer = None
    if not macro or not pins or not size:
        fail(f"no macro, size or pins in {path}")
    return macro, size, pins, directions


def read_layer_map(path):
    pin_layers = {}
    label_layers = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        if words[0] == "NAME" and words[1].endswith("/PIN"):
            label_layers[(int(words[2]), int(words[3]))] = words[1][:-4]
        elif words[1] == "PIN,LEFPIN":
            pin_layers[(int(words[2]), int(words[3]))] = words[0]
    if not pin_layers or not label_layers:
        fail(f"no pin or label layers in {path}")
    return pin_layers, label_layers


# Drawing and pin datatypes of each routing layer
def read_shape_layers(path):
    layers = {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and not words[0].startswith("#") and words[1] in ("NET,SPNET,PIN,LEFPIN,VIA", "PIN,LEFPIN", "FILL"):
            layers[(int(words[2]), int(words[3]))] = words[0]
    if not layers:
        fail(f"no shape layers in {path}")
    return layers


def read_gds(path, macro, pin_layers, label_layers):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    cells = [cell for cell in layout.top_cells() if cell.name == macro]
    if not cells:
        fail(f"{path} has no top cell {macro}")
    top = cells[0]
    scale = round(1 / layout.dbu / 1000)

    # Collect the top cell's labels and pin boxes in nanometres
    shapes = collections.defaultdict(set)
    labels = collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for shape in top.shapes(index).each():
            if key in label_layers and shape.is_text():
                text = shape.text
                labels[text.string].append((label_layers[key], text.x // scale, text.y // scale))
            elif key in pin_layers and shape.is_box():
                box = shape.box
                shapes[pin_layers[key]].add((box.left // scale, box.bottom // scale, box.right // scale, box.top // scale))
            elif key in pin_layers:
                fail(f"{path}: a pin shape on {pin_layers[key]} is not a box")
    return shapes, labels


def edge_of(rect, size):
    left, bottom, right, top = rect
    if left <= 0:
        return "west"
    if right >= size[0]:
        return "east"
    if bottom <= 0:
        return "south"
    if top >= size[1]:
        return "north"
    return "inside"


# Write the signal pins by edge and layer as a table
def write_edges(size, pins, directions, path):
    groups = collections.defaultdict(collections.Counter)
    places = collections.defaultdict(list)
    for pin, layers in pins.items():
        if directions.get(pin) not in ("INPUT", "OUTPUT"):
            continue
        for layer, rects in layers.items():
            for rect in rects:
                edge = edge_of(rect, size)
                groups[(edge, layer)][bus_name(pin)] += 1
                along = (rect[0] + rect[2]) / 2 if edge in ("north", "south") else (rect[1] + rect[3]) / 2
                places[(edge, layer)].append(along / 1000)
    rows = []
    for (edge, layer), buses in sorted(groups.items(), key=lambda item: ("north", "east", "south", "west", "inside").index(item[0][0])):
        names = ", ".join(f"``{name}``" + (f" ({count})" if count > 1 else "") for name, count in sorted(buses.items()))
        span = f"{min(places[(edge, layer)]):.2f} to {max(places[(edge, layer)]):.2f}"
        rows.append([edge, layer, str(sum(buses.values())), span, names])
    with open(path, "w") as out:
        for row in rows:
            out.write("\t".join(row) + "\n")
    for row in rows:
        print(f"readback: {row[0]} edge, {row[1]}: {row[2]} pins from {row[3]} um")
    if any(row[0] == "inside" for row in rows):
        fail("a signal pin lies inside the outline, not on an edge")


def compare_pins(arguments):
    macro, size, pins, directions = read_lef(arguments.lef)
    pin_layers, label_layers = read_layer_map(arguments.map)
    print(f"readback: {len(pins)} pins of {macro} in {arguments.lef}")
    shapes, labels = read_gds(arguments.gds, macro, pin_layers, label_layers)
    print(f"readback: {sum(map(len, labels.values()))} pin labels and "
          f"{sum(map(len, shapes.values()))} pin shapes in {arguments.gds}")
    misses = []

    # Compare names
    for pin in sorted(set(pins) - set(labels)):
        misses.append(f"{pin}: in the LEF, no label in the GDS")
    for pin in sorted(set(labels) - set(pins)):
        misses.append(f"{pin}: labelled in the GDS, not in the LEF")

    # Compare shapes
    lef_shapes = collections.defaultdict(set)
    for pin in sorted(pins):
        for layer, rects in pins[pin].items():
            lef_shapes[layer] |= rects
            for rect in sorted(rects - shapes[layer]):
                misses.append(f"{pin}: LEF rectangle {rect} on {layer} has no pin shape in the GDS")
    for layer in sorted(shapes):
        for rect in sorted(shapes[layer] - lef_shapes[layer]):
            misses.append(f"GDS pin shape {rect} on {layer} belongs to no LEF pin")

    # Compare label layers and places
    for pin in sorted(set(pins) & set(labels)):
        lef_layers = set(pins[pin])
        gds_layers = {layer for layer, _, _ in labels[pin]}
        if lef_layers != gds_layers:
            misses.append(f"{pin}: LEF layers {sorted(lef_layers)}, GDS label layers {sorted(gds_layers)}")
        for layer, x, y in labels[pin]:
            if not any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in pins[pin].get(layer, ())):
                misses.append(f"{pin}: GDS label at ({x}, {y}) on {layer} lies on none of its LEF rectangles")

    by_layer = collections.Counter(layer for pin in pins for layer in pins[pin])
    print("readback: LEF pins by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
    for miss in misses[:20]:
        print(f"readback: MISS {miss}")
    if misses:
        fail(f"{len(misses)} differences between the LEF and the GDS")
    print(f"readback: LEF and GDS agree on the names, layers and shapes of all {len(pins)} pins")
    if arguments.edges:
        write_edges(size, pins, directions, arguments.edges)


def read_track_rule(path, layer):
    pitch = width = None
    current = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            current = words[1]
        elif current == layer and len(words) == 2 and words[0] == "PITCH" and pitch is None:
            pitch = float(words[1])
        elif current == layer and len(words) == 2 and words[0] == "WIDTH" and width is None:
            width = float(words[1])
        elif current == layer and words[:1] == ["END"]:
            current = None
    if pitch is None or width is None:
        fail(f"no pitch or width of {layer} in {path}")
    return pitch, width


def check_reserve(arguments):
    import klayout.db as db

    pitch, width = read_track_rule(arguments.tech_lef, arguments.layer)
    period = arguments.every * pitch
    layers = [key for key, name in read_shape_layers(arguments.map).items() if name == arguments.layer]
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    box = top.dbbox()

    # Draw each reserved track one wire wide across the outline
    tracks = db.Region()
    count = 0
    y = 0.0
    while y <= box.top + 1e-9:
        tracks.insert(db.DBox(box.left, max(box.bottom, y - width / 2), box.right, min(box.top, y + width / 2)).to_itype(layout.dbu))
        count += 1
        y = round(y + period, 6)

    # Collect the layer's shapes through the whole hierarchy
    metal = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    if metal.is_empty():
        fail(f"no {arguments.layer} shapes in {arguments.gds}")
    hits = metal & tracks
    print(f"readback: {count} reserved {arguments.layer} tracks every {period:.2f} um, "
          f"{metal.count()} {arguments.layer} shapes in the flattened GDS")
    for polygon in list(hits.each())[:10]:
        print(f"readback: MISS {arguments.layer} shape on a reserved track at {polygon.bbox().to_dtype(layout.dbu)}")
    if not hits.is_empty():
        fail(f"{hits.count()} pieces of {arguments.layer} on reserved tracks")
    print(f"readback: no {arguments.layer} shape on a reserved track")


def doctor(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    target = layout.layer(*arguments.layer)
    moved = []
    for index in layout.layer_indexes():
        for shape in list(top.shapes(index).each()):
            if not shape.is_text():
                continue
            text = shape.text
            if text.string == arguments.rename:
                text.string = arguments.rename + "_x"
                shape.text = text
                moved.append(f"label {arguments.rename} renamed")
            elif text.string == arguments.move and index != target:
                top.shapes(target).insert(text)
                shape.delete()
                moved.append(f"label {arguments.move} moved to {arguments.layer[0]}/{arguments.layer[1]}")
    if len(moved) != 2:
        fail(f"the copy changed {len(moved)} labels, not 2")
    layer, datatype, *corners = arguments.shape
    top.shapes(layout.layer(int(layer), int(datatype))).insert(db.DBox(*corners))
    moved.append(f"box {corners} added on {int(layer)}/{int(datatype)}")
    for change in moved:
        print(f"readback: {change} in the copy")
    layout.write(arguments.out)


def wrapper(arguments):
    macro, _, pins, directions = read_lef(arguments.lef)
    buses = collections.defaultdict(list)
    for pin in pins:
        if directions.get(pin) in ("INPUT", "OUTPUT"):
            match = re.match(r"(\w+)\[(\d+)\]$", pin)
            buses[bus_name(pin)].append(int(match.group(2)) if match else None)
    with open(arguments.out, "w") as out:
        out.write(f"module chip ({', '.join(sorted(buses))});\n")
        for name in sorted(buses):
            scalar = buses[name] == [None]
            direction = directions[name if scalar else f"{name}[{buses[name][0]}]"]
            width = "" if scalar else f"[{max(buses[name])}:{min(buses[name])}] "
            out.write(f"  {direction.lower()} {width}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in sorted(buses))
        out.write(f"  {macro} u_block ({connections});\n")
        out.write("endmodule\n")
    print(f"readback: wrote {arguments.out} with {len(buses)} ports around {macro}")


def insertion(arguments):
    text = open(arguments.lib).read()
    lines = []
    for clock in arguments.clocks:
        start = text.find(f'pin("{clock}")')
        if start < 0:
            start = text.find(f"pin ({clock})")
        if start < 0:
            fail(f"{arguments.lib} has no pin {clock}")
        end = text.find("\n    pin(", start + 1)
        section = text[start:end if end > 0 else len(text)]
        values = {}
        for kind in ("min", "max"):
            match = re.search(r"timing_type : " + kind + r"_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\(\"([-\d.e]+)", section)
            if not match:
                fail(f"{arguments.lib}: no {kind}_clock_tree_path on {clock}")
            values[kind] = float(match.group(1))
        mean = (values["min"] + values["max"]) / 2
        print(f"readback: {clock} insertion {values['min']:.3f} to {values['max']:.3f} ns, mean {mean:.3f} ns")
        lines.append(f"set_clock_latency {mean:.4f} [get_clocks {clock}_chip]\n")
    with open(arguments.out, "w") as out:
        out.writelines(lines)


def read_slacks(path):
    slacks = {}
    with open(path) as source:
        for number, row in enumerate(csv.reader(source, delimiter="\t"), 1):
            if len(row) != 5 or row[0] not in ("input", "output"):
                fail(f"{path}:{number}: cannot read {row}")
            values = [None if value == "none" else float(value) for value in row[3:]]
            slacks[row[1]] = (row[0], row[2], *values)
    if not slacks:
        fail(f"no port slacks in {path}")
    return slacks


def read_signoff(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing, run the top's sign-off first")
    worst = {}
    with open(path) as source:
        for row in csv.reader(source, delimiter="\t"):
            if row[0] != "slack" or len(row) < 7:
                continue
            check, endpoint, startpoint = row[2], row[5], row[6]
            slack = float(row[4])
            if check in ("output setup", "output hold"):
                port, direction = endpoint, "output"
            elif check in ("setup", "hold") and "/" not in startpoint:
                port, direction = startpoint, "input"
            else:
                continue
            key = (interface_of(bus_name(port)), direction, check.split()[-1])
            if key[0] and (key not in worst or slack < worst[key]):
                worst[key] = slack
    if not worst:
        fail(f"no port slacks in {path}")
    return worst


def table(arguments):
    corners = dict(zip(("slow", "fast"), (arguments.slow, arguments.fast)))
    readback = {corner: read_slacks(path) for corner, path in corners.items()}
    signoff = {corner: read_signoff(path) for corner, path in zip(("slow", "fast"), arguments.signoff)}
    # Take the worst slack of each interface and direction
    rows = []
    for name, _ in INTERFACES:
        for direction in ("input", "output"):
            ports = {port: values for port, values in readback["slow"].items()
                     if values[0] == direction and interface_of(bus_name(port)) == name}
            if not ports:
                continue
            cells = [name, direction, f"{next(iter(ports.values()))[1]} ns"]
            for corner, check in (("slow", 2), ("fast", 3)):
                values = [(readback[corner][port][check], port) for port in ports if readback[corner][port][check] is not None]
                untimed = sorted(port for port in ports if readback[corner][port][check] is None)
                if untimed:
                    print(f"readback: {name} {direction}, no path at the {corner} corner: {' '.join(untimed)}")
                if not values:
                    fail(f"{name} {direction}: no port timed at the {corner} corner")
                if check == 2:
                    cells.insert(2, f"{len(values)} of {len(ports)}")
                slack, port = min(values)
                reference = signoff[corner].get((name, direction, "setup" if check == 2 else "hold"))
                cells += [f"{slack:+.3f} ({port})", "none" if reference is None else f"{reference:+.3f}"]
            rows.append(cells)
    header = ["Interface", "Ports", "Timed", "Budget", "Setup, slow", "Sign-off", "Hold, fast", "Sign-off"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    with open(arguments.out, "w") as out:
        out.write(rule + "\n")
        out.write(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in rows:
            out.write(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")
    print(open(arguments.out).read(), end="")
    negative = [row for row in rows if row[4].startswith("-") or row[6].startswith("-")]
    if negative:
        fail(f"{len(negative)} interfaces with negative slack in the readback")
    print(f"readback: wrote {arguments.out}")


def scan_port(port):
    return re.match(r"scan_(in|out|en|mode)\b", port) is not None


# Missing port delays and unconstrained endpoints that check_setup reports
def unconstrained(path):
    counts = []
    for line in open(path):
        match = re.match(r"Warning: There (?:is|are) (\d+) (input ports? missing set_input_delay|"
                         r"output ports? missing set_output_delay|unconstrained endpoints?)", line.strip())
        if match and int(match.group(1)):
            counts.append(f"{match.group(1)} {match.group(2)}")
    return counts


def shift_table(arguments):
    corners = dict(zip(("slow", "fast"), (arguments.slow, arguments.fast)))
    readback = {corner: read_slacks(path) for corner, path in corners.items()}
    if set(readback["slow"]) != set(readback["fast"]):
        fail("the slow and fast port lists differ")
    for log in arguments.log:
        problems = unconstrained(log)
        if problems:
            fail(f"{log}: {', '.join(problems)}")
        if not any(line.startswith("readback: timing") for line in open(log)):
            fail(f"{log} does not show the views timed")

    # Take the worst slack of the scan ports and of the others, by direction
    rows = []
    for group in ("scan", "other"):
        for direction in ("input", "output"):
            ports = {port: values for port, values in readback["slow"].items()
                     if values[0] == direction and scan_port(port) == (group == "scan")}
            if not ports:
                fail(f"no {group} {direction} ports in the readback")
            cells = [f"{group} {direction}", str(len(ports)), f"{next(iter(ports.values()))[1]} ns"]
            for corner, check in (("slow", 2), ("fast", 3)):
                values = [(readback[corner][port][check], port) for port in ports if readback[corner][port][check] is not None]
                untimed = sorted(port for port in ports if readback[corner][port][check] is None)
                print(f"readback: {group} {direction}, {len(values)} of {len(ports)} ports timed for "
                      f"{'setup' if check == 2 else 'hold'} at the {corner} corner")
                if untimed:
                    print(f"readback: no path: {' '.join(untimed)}")
                if not values:
                    fail(f"{group} {direction}: no slack at the {corner} corner")
                slack, port = min(values)
                cells += [f"{len(values)}", f"{slack:+.3f} ({port})"]
            rows.append(cells)
    header = ["Ports", "Count", "Budget", "Timed, slow", "Setup, slow", "Timed, fast", "Hold, fast"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    with open(arguments.out, "w") as out:
        out.write(rule + "\n")
        out.write(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in rows:
            out.write(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")
    print(open(arguments.out).read(), end="")
    negative = [row for row in rows if row[4].startswith("-") or row[6].startswith("-")]
    if negative:
        fail(f"{len(negative)} port groups with negative slack in the shift readback")
    print(f"readback: wrote {arguments.out}")


def parasitics(arguments):
    diode = re.compile(arguments.diodes)
    warnings = 0
    diodes = set()
    loaded = False
    unannotated = None
    for line in open(arguments.log):
        match = re.match(r"Warning \d+: .*, (instance|net) (\S+?)(:\w+)? not found\.$", line.strip())
        if match and diode.fullmatch(match.group(2)):
            warnings += 1
            diodes.add(match.group(2))
        elif line.startswith(("Warning", "Error")) or "FAIL" in line:
            fail(f"{arguments.log}: {line.strip()}")
        elif line.startswith("Found") and "unannotated drivers" in line and "partially" not in line:
            unannotated = int(line.split()[1])
        elif line.startswith("readback:") and line.strip().endswith("netlist and parasitics loaded"):
            loaded = True
    if not loaded or unannotated is None:
        fail(f"{arguments.log} does not end in a loaded design")
    print(f"readback: {arguments.log}: loaded, {unannotated} drivers without parasitics; "
          f"{warnings} warnings, all on {len(diodes)} antenna diodes that the SPEF names and the netlist leaves out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("pins", help="compare the pins of a LEF and a GDS")
    command.add_argument("--lef", required=True)
    command.add_argument("--gds", required=True)
    command.add_argument("--map", required=True, help="the platform's GDS layer map")
    command.add_argument("--edges", help="file for the signal pins by edge and layer")
    command.set_defaults(run=compare_pins)

    command = commands.add_parser("reserve", help="look for shapes on the reserved tracks of a layer in a GDS")
    command.add_argument("--gds", required=True)
    command.add_argument("--map", required=True, help="the platform's GDS layer map")
    command.add_argument("--tech-lef", required=True, help="the technology LEF, for the track pitch and wire width")
    command.add_argument("--layer", default="Metal5")
    command.add_argument("--every", type=int, default=4, help="one reserved track in this many")
    command.set_defaults(run=check_reserve)

    command = commands.add_parser("doctor", help="copy a GDS with one pin label renamed, one moved and a box added")
    command.add_argument("--gds", required=True)
    command.add_argument("--rename", required=True)
    command.add_argument("--move", required=True)
    command.add_argument("--layer", nargs=2, type=int, required=True, help="GDS layer and datatype for the moved label")
    command.add_argument("--shape", nargs=6, type=float, required=True, help="layer, datatype and corners in um of an added box")
    command.add_argument("--out", required=True)
    command.set_defaults(run=doctor)

    command = commands.add_parser("wrapper", help="write a chip netlist around the block")
    command.add_argument("--lef", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=wrapper)

    command = commands.add_parser("insertion", help="write the chip's clock latency from a Liberty view")
    command.add_argument("--lib", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("clocks", nargs="+")
    command.set_defaults(run=insertion)

    command = commands.add_parser("table", help="tabulate the port slacks by interface")
    command.add_argument("--slow", required=True)
    command.add_argument("--fast", required=True)
    command.add_argument("--signoff", nargs=2, required=True, help="sign-off timing tables, slow and fast")
    command.add_argument("--out", required=True)
    command.set_defaults(run=table)

    command = commands.add_parser("shift-table", help="tabulate the shift-mode slacks of the scan ports and the others")
    command.add_argument("--slow", required=True)
    command.add_argument("--fast", required=True)
    command.add_argument("--log", nargs=2, required=True, help="timing logs, slow and fast")
    command.add_argument("--out", required=True)
    command.set_defaults(run=shift_table)

    command = commands.add_parser("parasitics", help="read the log of a netlist and SPEF readback")
    command.add_argument("--log", required=True)
    command.add_argument("--diodes", default=r"ANTENNA_\d+|port_diode_\w+", help="names of antenna diodes")
    command.set_defaults(run=parasitics)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
