#!/usr/bin/env python3
# LEF abstract against the layout

import argparse
import math
import os
import pathlib
import re
import sys
from decimal import Decimal, InvalidOperation

import klayout.db as db

# The SoC's reserved M7 tracks, counted from the die's west edge
RESERVED_FIRST = Decimal("0.016")
RESERVED_PITCH = Decimal("0.192")
OUTLINE_LAYERS = ["DIEAREA", "BOUNDARY", "PRBOUNDARY"]

mismatches = 0


def say(message):
    print(f"check_abstract: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def mismatch(message):
    global mismatches
    mismatches += 1
    say(f"FAIL: {message}")


def number(text, path, line_number, line):
    try:
        return Decimal(text)
    except InvalidOperation:
        fail(f"{path} line {line_number}: cannot read a number in: {line.strip()}")


def read_layer_map(path):
    # Take the LEF/DEF layer map of the KLayout technology, which the flow's GDS step also reads
    if not path.is_file():
        fail(f"cannot read the layer map {path}")
    technology = db.Technology()
    try:
        technology.load(str(path))
    except RuntimeError as error:
        fail(f"cannot read the KLayout technology {path}: {error}")
    options = technology.load_layout_options
    text = options.lefdef_config.layer_map.to_string()
    layers = {}
    for line in text.splitlines():
        match = re.fullmatch(r"\s*([\w.]+)\s*:.*?(\d+)/(\d+)\)?\s*", line)
        if match:
            layers[match.group(1).upper()] = (int(match.group(2)), int(match.group(3)))
    if not layers:
        fail(f"{path} holds no LEF/DEF layer map")
    return layers


def read_layer_rules(path, name):
    if not path.is_file():
        fail(f"cannot read the technology LEF {path}")
    rules = {}
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not inside:
                inside = words[:2] == ["LAYER", name]
                continue
            if words[:2] == ["END", name]:
                break
            # Keep the plain statements only, so SPACINGTABLE rows and LEF58 strings stay out
            if len(words) == 3 and words[2] == ";" and words[0] in ("DIRECTION", "PITCH", "WIDTH",
                                                                    "SPACING"):
                rules.setdefault(words[0], words[1])
    if not inside:
        fail(f"{path} has no LAYER {name}")
    for key in ("DIRECTION", "PITCH", "WIDTH", "SPACING"):
        if key not in rules:
            fail(f"{path} gives no plain {key} for {name}")
    return rules


def read_macro(path, macro):
    # Keep the SIZE, ORIGIN, FOREIGN and PIN statements. The OBS block is skipped line by line,
    # because it can hold millions of shapes and the check needs none of them.
    if not path.is_file():
        fail(f"cannot read {path}")
    abstract = {"size": None, "origin": (Decimal(0), Decimal(0)), "foreign": None, "pins": {}}
    found = False
    inside = False
    in_obs = False
    pin = None
    layer = None
    with open(path) as lef:
        for line_number, line in enumerate(lef, 1):
            if in_obs:
                if line.strip() == "END":
                    in_obs = False
                continue
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if not inside:
                if words[:2] == ["MACRO", macro]:
                    inside = found = True
                continue
            if pin is None:
                if words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                        fail(f"{path} line {line_number}: cannot read SIZE: {line.strip()}")
                    abstract["size"] = (number(words[1], path, line_number, line),
                                        number(words[3], path, line_number, line))
                elif words[0] == "ORIGIN":
                    abstract["origin"] = tuple(number(word, path, line_number, line)
                                               for word in words[1:3])
                elif words[0] == "FOREIGN":
                    point = [number(word, path, line_number, line) for word in words[2:4]
                             if word != ";"]
                    abstract["foreign"] = (words[1], point)
                elif words[0] == "PIN":
                    pin = {"name": words[1], "use": "SIGNAL", "shapes": [], "line": line_number}
                    layer = None
                elif words[0] == "OBS":
                    in_obs = True
                elif words[:2] == ["END", macro]:
                    break
                continue
            if words[:2] == ["END", pin["name"]]:
                if pin["name"] in abstract["pins"]:
                    fail(f"{path} line {pin['line']}: pin {pin['name']} is defined twice")
                abstract["pins"][pin["name"]] = pin
                pin = None
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1].upper()
            elif words[0] == "RECT":
                # Step over the optional MASK number
                values = words[3:] if words[1:2] == ["MASK"] else words[1:]
                if layer is None or len(values) != 5 or values[4] != ";":
                    fail(f"{path} line {line_number}: cannot read RECT: {line.strip()}")
                x1, y1, x2, y2 = (number(word, path, line_number, line) for word in values[:4])
                pin["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[0] in ("POLYGON", "PATH", "VIA", "ITERATE"):
                fail(f"{path} line {line_number}: pin {pin['name']} has a {words[0]} shape, "
                     "which the check cannot compare")
        else:
            if inside:
                fail(f"{path} ends inside MACRO {macro}")
    if not found:
        fail(f"{path} holds no MACRO {macro}")
    if abstract["size"] is None:
        fail(f"MACRO {macro} in {path} has no SIZE")
    return abstract


def main():
    parser = argparse.ArgumentParser(
        description="Check the LEF abstract against the GDS: size, pins and labels, M7 tracks.")
    parser.add_argument("lef")
    parser.add_argument("gds")

    # Default to the platform files that the flow's own variables name
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = os.environ.get("KLAYOUT_TECH_FILE") or (
        platform and os.path.join(platform, "KLayout", "asap7.lyt"))
    tech_lef = os.environ.get("TECH_LEF") or (
        platform and os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--layer-map", default=technology,
                        help="KLayout technology (.lyt) whose LEF/DEF layer map wrote the GDS")
    parser.add_argument("--tech-lef", default=tech_lef)
    parser.add_argument("--macro", help="macro name (the GDS top cell's unless given)")
    parser.add_argument("--tolerance", type=Decimal, default=Decimal(0),
                        help="allowed difference of a pin edge, in nm (0 unless given)")
    arguments = parser.parse_args()
    if not arguments.layer_map or not arguments.tech_lef:
        fail("set FLOW_HOME or PLATFORM_DIR, or give --layer-map and --tech-lef")

    # Read the layer map and the M7 rules
    layer_map = read_layer_map(pathlib.Path(arguments.layer_map))
    metals = sorted({name[:-4] for name in layer_map if name.endswith(".PIN")},
                    key=lambda name: (len(name), name))
    say(f"layer map {arguments.layer_map}: pin and label layers of {', '.join(metals)}")
    for name in ("M7", "M7.PIN"):
        if name not in layer_map:
            fail(f"the layer map has no {name} layer")
    m7 = read_layer_rules(pathlib.Path(arguments.tech_lef), "M7")
    if m7["DIRECTION"] != "VERTICAL" or Decimal(m7["PITCH"]) * 3 != RESERVED_PITCH:
        fail(f"M7 in {arguments.tech_lef} is {m7['DIRECTION']} with pitch {m7['PITCH']} um, "
             f"but the reservation needs vertical tracks at {RESERVED_PITCH / 3} um")
    keep_out = Decimal(m7["WIDTH"]) / 2 + Decimal(m7["SPACING"])
    say(f"M7 from {arguments.tech_lef}: width {m7['WIDTH']} um, spacing {m7['SPACING']} um, "
        f"keep-out {keep_out} um each side of a reserved centre")

    # Read the layout
    gds = pathlib.Path(arguments.gds)
    if not gds.is_file():
        fail(f"cannot read {gds}")
    say(f"reading {gds}")
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    dbu = Decimal(str(layout.dbu))
    tolerance = arguments.tolerance / 1000 / dbu
    top_cells = layout.top_cells()
    macro = arguments.macro or (top_cells[0].name if len(top_cells) == 1 else None)
    if macro is None:
        fail(f"{gds} has {len(top_cells)} top cells, so give --macro")
    if not layout.has_cell(macro):
        fail(f"{gds} has no cell {macro}")
    top = layout.cell(macro)
    say(f"GDS top cell {macro}, grid {dbu} um, {layout.cells()} cells")

    def um(value):
        text = f"{Decimal(value) * dbu:.4f}".rstrip("0").rstrip(".")
        return "0" if text == "-0" else text

    def box_text(box):
        return f"({um(box[0])} {um(box[1])} {um(box[2])} {um(box[3])})"

    def layer_index(name):
        layer, datatype = layer_map[name]
        return layout.find_layer(layer, datatype)

    # Read the abstract
    lef = pathlib.Path(arguments.lef)
    say(f"reading {lef}")
    abstract = read_macro(lef, macro)
    pins = abstract["pins"]
    width, height = abstract["size"]
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    rectangles = sum(len(pin["shapes"]) for pin in pins.values())
    say(f"MACRO {macro}: SIZE {width} x {height} um, {len(pins)} pins ({len(pins) - len(supplies)} "
        f"signal, supply {' '.join(supplies) or 'none'}), {rectangles} pin rectangles")
    if not pins:
        fail(f"MACRO {macro} in {lef} has no pins")
    for name, pin in pins.items():
        if not pin["shapes"]:
            mismatch(f"LEF pin {name} has no RECT")
    if not any(pins[name]["use"] == "POWER" for name in supplies) or \
            not any(pins[name]["use"] == "GROUND" for name in supplies):
        mismatch("the LEF lacks a POWER or a GROUND pin")

    # Coordinates are compared directly, so both origins must be at 0 0
    if any(abstract["origin"]):
        fail(f"MACRO {macro} has ORIGIN {abstract['origin'][0]} {abstract['origin'][1]}, "
             "which the check does not shift")
    foreign = abstract["foreign"]
    if not foreign or foreign[0] != macro or any(foreign[1]):
        text = f"{foreign[0]} {' '.join(str(value) for value in foreign[1])}" if foreign \
            else "missing"
        mismatch(f"LEF FOREIGN is {text.strip()}, not {macro} 0 0")

    # Take the die outline, or else the top cell's extent
    outline = None
    for name in OUTLINE_LAYERS:
        index = layer_index(name) if name in layer_map else None
        if index is None or top.shapes(index).is_empty():
            continue
        shapes = list(top.shapes(index).each())
        if len(shapes) != 1 or not shapes[0].polygon.is_box():
            fail(f"{name} {layer_map[name][0]}/{layer_map[name][1]} holds {len(shapes)} shapes, "
                 "not one box")
        outline = shapes[0].bbox()
        say(f"outline from {name} {layer_map[name][0]}/{layer_map[name][1]}: "
            f"{box_text((outline.left, outline.bottom, outline.right, outline.top))}")
        break
    extent = top.bbox()
    extent_box = (extent.left, extent.bottom, extent.right, extent.top)
    if outline is None:
        outline = extent
        say(f"no {', '.join(OUTLINE_LAYERS)} shape, so the outline is the top cell's extent "
            f"{box_text(extent_box)}")
    outline_box = (outline.left, outline.bottom, outline.right, outline.top)
    size_box = (0, 0, width / dbu, height / dbu)
    if all(abs(a - b) <= tolerance for a, b in zip(outline_box, size_box)):
        say(f"outline matches SIZE {width} x {height} um")
    else:
        mismatch(f"outline {box_text(outline_box)} differs from SIZE {width} x {height} um")
    if outline.contains(extent.p1) and outline.contains(extent.p2):
        say(f"top cell extent {box_text(extent_box)} lies within the outline")
    else:
        mismatch(f"top cell extent {box_text(extent_box)} reaches outside the outline")

    # Read the pin shapes and labels of the top cell. Cell pins below it belong to the cells.
    gds_pins = []
    labels = []
    for metal in metals:
        for purpose in (".PIN", ".LABEL"):
            if metal + purpose not in layer_map:
                continue
            index = layer_index(metal + purpose)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    point = shape.text.trans.disp
                    labels.append({"name": shape.text.string, "layer": metal, "x": point.x,
                                   "y": point.y, "used": False})
                elif purpose == ".PIN":
                    polygon = shape.polygon
                    box = polygon.bbox()
                    gds_pins.append({"layer": metal, "box": (box.left, box.bottom, box.right,
                                                             box.top),
                                     "rectangle": polygon.is_box(), "used": False,
                                     "net": shape.property(1)})
    say(f"GDS pins: {len(gds_pins)} pin shapes and {len(labels)} labels on "
        f"{', '.join(sorted({shape['layer'] for shape in gds_pins}, key=lambda n: (len(n), n)))}")
    if not gds_pins:
        fail(f"{gds} has no pin shapes in {macro} on the layer map's pin layers")

    def close(first, second):
        return all(abs(a - b) <= tolerance for a, b in zip(first, second))

    def under(label, box):
        return box[0] - tolerance <= label["x"] <= box[2] + tolerance and \
            box[1] - tolerance <= label["y"] <= box[3] + tolerance

    def names_over(shape):
        return sorted({label["name"] for label in labels
                       if label["layer"] == shape["layer"] and under(label, shape["box"])})

    # Match every LEF rectangle to a GDS pin shape
    matched_pins = 0
    matched_rectangles = 0
    for name, pin in sorted(pins.items()):
        pin_ok = bool(pin["shapes"])
        found = []
        for layer, rectangle in pin["shapes"]:
            if layer not in metals:
                fail(f"pin {name} is on {layer}, which has no pin layer in the layer map")
            box = tuple(value / dbu for value in rectangle)
            same = [shape for shape in gds_pins
                    if shape["layer"] == layer and shape["rectangle"] and close(shape["box"], box)]
            if same:
                for shape in same:
                    shape["used"] = True
                found += same
                matched_rectangles += 1
                continue
            pin_ok = False
            moved = [shape for shape in gds_pins
                     if not shape["used"] and name in names_over(shape)]
            other_layer = [shape for shape in gds_pins
                           if shape["layer"] != layer and close(shape["box"], box)]
            overlap = [shape for shape in gds_pins
                       if shape["layer"] == layer and not shape["used"] and
                       shape["box"][0] <= box[2] and box[0] <= shape["box"][2] and
                       shape["box"][1] <= box[3] and box[1] <= shape["box"][3]]
            where = f"{layer} {box_text(box)}"
            if other_layer:
                shape = other_layer[0]
                mismatch(f"pin {name}: LEF has it on {where}, the GDS on {shape['layer']}")
            elif overlap:
                shape = overlap[0]
                mismatch(f"pin {name}: LEF {where} differs from GDS pin shape "
                         f"{box_text(shape['box'])}")
            elif moved:
                shape = moved[0]
                mismatch(f"pin {name}: LEF {where}, but the GDS pin shape labelled {name} is "
                         f"{shape['layer']} {box_text(shape['box'])}")
            else:
                mismatch(f"pin {name}: LEF {where} has no GDS pin shape")
            for shape in (other_layer or overlap or moved)[:1]:
                shape["used"] = True

        # Require the pin's own label over one of its shapes, and no other name there
        if found:
            over = [label for shape in found for label in labels
                    if label["layer"] == shape["layer"] and under(label, shape["box"])]
            for label in over:
                label["used"] = True
            others = sorted({label["name"] for label in over} - {name})
            if name not in {label["name"] for label in over}:
                pin_ok = False
                elsewhere = [label for label in labels if label["name"] == name]
                if elsewhere:
                    label = elsewhere[0]
                    mismatch(f"pin {name}: its label is at ({um(label['x'])} {um(label['y'])}) "
                             f"on {label['layer']}, not over its pin shape")
                    label["used"] = True
                else:
                    mismatch(f"pin {name}: no label over its pin shape")
            if others:
                pin_ok = False
                mismatch(f"pin {name}: its pin shape also carries the label {' '.join(others)}")
        matched_pins += pin_ok

    # Report GDS pins that the abstract lacks
    for shape in gds_pins:
        if not shape["used"]:
            carried = " ".join(names_over(shape)) or "no label"
            if shape["net"]:
                carried += f", net {shape['net']}"
            mismatch(f"GDS pin shape {shape['layer']} {box_text(shape['box'])} ({carried}) "
                     "matches no LEF pin rectangle")
    for label in labels:
        if not label["used"] and label["name"] not in pins:
            mismatch(f"GDS label {label['name']} on {label['layer']} at ({um(label['x'])} "
                     f"{um(label['y'])}) names no LEF pin")
    say(f"pins: {matched_pins} of {len(pins)} LEF pins matched with their labels, "
        f"{matched_rectangles} of {rectangles} rectangles matched")

    # Check every M7 shape of the hierarchy against the reserved tracks
    west = outline.left
    first = RESERVED_FIRST / dbu
    pitch = RESERVED_PITCH / dbu
    keep = keep_out / dbu
    last_track = int((outline.right - west - first) / pitch)
    say(f"M7: reserved centres at x = {RESERVED_FIRST} + {RESERVED_PITCH}k um for k = 0 to "
        f"{last_track}, keep-out {keep_out} um")
    m7_indexes = [layer_index(name) for name in ("M7", "M7.PIN")]
    if all(index is None for index in m7_indexes):
        fail(f"{gds} has no layer {layer_map['M7'][0]}/{layer_map['M7'][1]} (M7)")
    checked = 0
    covered = 0
    for index in m7_indexes:
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                shapes.next()
                continue
            # Test the bounding box, since an M7 shape is one polygon and the bands run the
            # full height, so a shape that spans a band in x also crosses it
            box = shape.polygon.transformed(shapes.trans()).bbox()
            checked += 1
            track = max(0, math.floor((box.left - west - keep - first) / pitch) + 1)
            centre = west + first + track * pitch
            if track <= last_track and centre < box.right + keep:
                covered += 1
                cell = layout.cell(shapes.cell_index()).name
                mismatch(f"M7 shape {box_text((box.left, box.bottom, box.right, box.top))} "
                         f"in cell {cell} covers reserved track {3 * track} at x {um(centre)} um")
            shapes.next()
    say(f"M7: {checked} shapes checked, {covered} on a reserved track")
    if checked == 0:
        mismatch("no M7 shape in the layout, so the layer map or the GDS is wrong")

    # Summarize
    if mismatches:
        fail(f"{mismatches} {'mismatch' if mismatches == 1 else 'mismatches'} between "
             f"{lef} and {gds}")
    say(f"PASS: outline, {matched_pins} pins and {checked} M7 shapes")


if __name__ == "__main__":
    main()
