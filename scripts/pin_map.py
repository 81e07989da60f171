#!/usr/bin/env python3
# Pin map from the LEF abstract

import argparse
import pathlib
import os
import re
import sys
import textwrap
from collections import defaultdict
from decimal import Decimal

ROOT = pathlib.Path(__file__).resolve().parent.parent
EDGES = ["west", "east", "north", "south"]


def fail(message):
    print(f"pin_map: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def um(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def read_macro(path, macro):
    # Keep only the macro's SIZE and PIN blocks. The OBS block is skipped line by line,
    # because it holds millions of shapes and the pins need none of them.
    size = None
    pins = {}
    inside = False
    found = False
    pin = None
    layer = None
    section = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if not inside:
                if words[:2] == ["MACRO", macro]:
                    inside = True
                    found = True
                continue
            if section == "OBS":
                if words == ["END"]:
                    section = None
                continue
            if pin is None:
                if words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        fail(f"{path} line {number}: unparsed SIZE: {line.strip()}")
                    size = (Decimal(words[1]), Decimal(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "use": "SIGNAL", "direction": "", "shapes": []}
                elif words[0] == "OBS":
                    section = "OBS"
                elif words[:2] == ["END", macro]:
                    break
                continue
            if words[:2] == ["END", pin["name"]]:
                if not pin["shapes"]:
                    fail(f"{path} line {number}: pin {pin['name']} has no RECT shape")
                pins[pin["name"]] = pin
                pin = None
                layer = None
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    box = [Decimal(word) for word in words[1:5]]
                except ArithmeticError:
                    fail(f"{path} line {number}: unparsed RECT: {line.strip()}")
                if layer is None or len(box) != 4:
                    fail(f"{path} line {number}: unparsed RECT: {line.strip()}")
                pin["shapes"].append((layer, box))
            elif words[0] in ("POLYGON", "VIA"):
                fail(f"{path} line {number}: pin {pin['name']} has a {words[0]} shape, "
                     "which the map does not place")
        else:
            if inside:
                fail(f"{path} ends inside MACRO {macro}")
    if not found:
        fail(f"{path} holds no MACRO {macro}")
    if size is None:
        fail(f"MACRO {macro} in {path} has no SIZE")
    return size, pins


def edge_of(pin, width, height):
    edges = set()
    for layer, (x1, y1, x2, y2) in pin["shapes"]:
        touched = [edge for edge, hit in (("west", x1 <= 0), ("east", x2 >= width),
                                          ("south", y1 <= 0), ("north", y2 >= height)) if hit]
        if len(touched) != 1:
            where = f"({um(x1)}, {um(y1)}) to ({um(x2)}, {um(y2)}) on {layer}"
            if touched:
                fail(f"pin {pin['name']} at {where} touches the {' and '.join(touched)} edges")
            fail(f"pin {pin['name']} at {where} touches no die edge")
        edges.add(touched[0])
    if len(edges) != 1:
        fail(f"pin {pin['name']} has shapes on the {' and '.join(sorted(edges))} edges")
    return edges.pop()


def pin_rows(pins, width, height):
    # Sort the signal pins by edge, each with its layer and centre
    placed = {edge: [] for edge in EDGES}
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin, width, height)
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        placed[edge].append({"base": base, "index": index, "layer": layer,
                             "direction": pin["direction"],
                             "x": (x1 + x2) / 2, "y": (y1 + y2) / 2})

    # Collapse each bus into runs of one layer and one pitch along the edge
    rows = {}
    for edge, entries in placed.items():
        along = "y" if edge in ("west", "east") else "x"
        buses = defaultdict(list)
        for entry in entries:
            buses[entry["base"]].append(entry)
        edge_rows = []
        for base, bits in buses.items():
            if bits[0]["index"] is None:
                edge_rows.append({"name": base, "first": bits[0], "last": None, "pitch": None})
                continue
            bits.sort(key=lambda bit: bit["index"])
            run = [bits[0]]
            for bit in bits[1:] + [None]:
                if bit is not None and bit["layer"] == run[0]["layer"] \
                        and bit["index"] == run[-1]["index"] + 1:
                    step = bit[along] - run[-1][along]
                    if len(run) == 1 or step == run[1][along] - run[0][along]:
                        run.append(bit)
                        continue
                first, last = run[0], run[-1]
                if len(run) == 1:
                    edge_rows.append({"name": f"{base}[{first['index']}]", "first": first,
                                      "last": None, "pitch": None})
                else:
                    edge_rows.append({"name": f"{base}[{first['index']}:{last['index']}]",
                                      "first": first, "last": last,
                                      "pitch": abs(run[1][along] - first[along])})
                run = [bit]
        edge_rows.sort(key=lambda row: row["first"][along])
        rows[edge] = edge_rows
    return rows, {edge: len(entries) for edge, entries in placed.items()}


def supply_rows(pins):
    rows = []
    for pin in pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, box in pin["shapes"]:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            boxes.sort()
            widths = sorted({box[2] - box[0] for box in boxes})
            centres = [(box[0] + box[2]) / 2 for box in boxes]
            pitches = sorted({b - a for a, b in zip(centres, centres[1:])})
            bottom = min(box[1] for box in boxes)
            top = max(box[3] for box in boxes)
            rows.append([pin["name"], layer, str(len(boxes)),
                         " or ".join(um(width) for width in widths),
                         um(centres[0]),
                         " or ".join(um(pitch) for pitch in pitches) if pitches else "",
                         f"{um(bottom)} to {um(top)}"])
    return rows


def pin_sizes(pins, width):
    # Describe the pin shapes as width along the edge and depth into the die, with their layers
    layers = defaultdict(set)
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            dx, dy = x2 - x1, y2 - y1
            along, depth = (dy, dx) if x1 <= 0 or x2 >= width else (dx, dy)
            layers[(along, depth)].add(layer)
    parts = [f"{um(along)} um wide and {um(depth)} um deep on {' or '.join(sorted(names))}"
             for (along, depth), names in sorted(layers.items())]
    return "each " + ", or ".join(parts)


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
             rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the pin map of the block's LEF abstract.")
    parser.add_argument("lef", nargs="?", default=str(ROOT / "build/views/mimo_decoder.lef"))
    parser.add_argument("--macro", default="mimo_decoder")
    parser.add_argument("--run", help="name of the run that wrote the LEF, for the file header")
    parser.add_argument("--output", default=str(ROOT / "doc/pin_map.rst"))
    arguments = parser.parse_args()

    # Read the abstract
    lef = pathlib.Path(arguments.lef)
    if not lef.is_file():
        fail(f"cannot read {lef}")
    print(f"pin_map: reading {lef}")
    (width, height), pins = read_macro(lef, arguments.macro)
    print(f"pin_map: MACRO {arguments.macro}, {um(width)} x {um(height)} um, {len(pins)} pins")

    # Place the pins on the edges
    rows, counts = pin_rows(pins, width, height)
    if sum(counts.values()) == 0:
        fail(f"MACRO {arguments.macro} has no signal pin")
    for edge in EDGES:
        print(f"pin_map: {edge} edge, {counts[edge]} pins in {len(rows[edge])} rows")
    supplies = supply_rows(pins)

    # Write the map
    source = os.path.relpath(lef.absolute(), ROOT)
    if source.startswith(".."):
        source = str(lef.absolute())
    run = f" of run {arguments.run}" if arguments.run else ""
    command = f"scripts/pin_map.py {source}" + (f" --run {arguments.run}" if arguments.run else "")
    lines = [
        f".. Generated by scripts/pin_map.py from the LEF abstract{run}. Do not edit.",
        f"   Regenerate with: {command}",
        "",
        "Pin map",
        "=======",
        "",
        *textwrap.wrap(
            f"The abstract{run} is {um(width)} um wide and {um(height)} um high, with the origin "
            f"at the south-west corner of the die. It has {sum(counts.values())} signal pins on "
            f"the die edge, {pin_sizes(pins, width)}. Coordinates are pin centres in um. "
            "A bus is one row where its pins share a layer and a pitch, and the row gives the "
            "centres of its first and last pin (``s_axis_tdata[0:31]`` runs from bit 0 to bit 31).",
            100, break_on_hyphens=False),
        "",
    ]
    for edge in EDGES:
        lines += [f"{edge.capitalize()} edge", "-" * (len(edge) + 5), ""]
        if not rows[edge]:
            lines += ["No pins.", ""]
            continue
        body = []
        for row in rows[edge]:
            first, last = row["first"], row["last"]
            body.append([row["name"], first["direction"], first["layer"],
                         f"{um(first['x'])}, {um(first['y'])}",
                         f"{um(last['x'])}, {um(last['y'])}" if last else "",
                         um(row["pitch"]) if row["pitch"] is not None else ""])
        header = ["Port", "Direction", "Layer", "First pin x, y", "Last pin x, y", "Pitch"]
        lines += table(header, body)
        lines.append("")
    lines += ["Supply pins", "-----------", ""]
    if supplies:
        lines += table(["Net", "Layer", "Straps", "Width", "First centre x", "Pitch", "y range"],
                       supplies)
    else:
        lines.append("The abstract has no supply pins.")
    lines.append("")

    output = pathlib.Path(arguments.output)
    output.write_text("\n".join(lines))
    print(f"pin_map: wrote {output}")


if __name__ == "__main__":
    main()
