#!/usr/bin/env python3
# Static drop by layer

import argparse
import csv
import heapq
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

LAYER_ORDER = ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4",
               "V3", "M3", "V2", "M2", "V1", "M1"]


def fail(message):
    print(f"ir_layers: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_setting(tcl_text, name):
    match = re.search(r'^set ::so::' + name + r' (.*)$', tcl_text, re.M)
    if not match:
        fail(f"no ::so::{name} in the analysis script")
    return match.group(1)


def read_sources(tcl_text):
    line = read_setting(tcl_text, "sources")
    boxes = []
    for layer, coords in re.findall(r'\[list "(\w+)" \[list ([^\]]+)\]\]', line):
        values = [int(value) for value in re.findall(r'"(-?\d+)"', coords)]
        if len(values) != 4:
            fail(f"malformed source box: {coords}")
        boxes.append((layer, *values))
    if not boxes:
        fail("no source boxes in the analysis script")
    return boxes


def write_deck(ir_dir, net, odb, work, threads):
    # Rerun the sign-off's own analysis script with the solver line replaced by a deck dump
    script = open(os.path.join(ir_dir, f"{net}.tcl")).read()
    script = re.sub(r'^set ::so::odb .*$', lambda m: f'set ::so::odb "{odb}"', script,
                    count=1, flags=re.M)
    script, count = re.subn(r'^analyze_power_grid .*$',
                            lambda m: f'write_pg_spice -net $::so::net {net}.sp', script,
                            count=1, flags=re.M)
    if count != 1:
        fail(f"no analyze_power_grid line in {net}.tcl")
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, f"{net}.dump.tcl"), "w") as handle:
        handle.write(script)
    deck = os.path.join(work, f"{net}.sp")
    if os.path.exists(deck):
        os.remove(deck)
    print(f"ir_layers: writing the grid deck {deck}", flush=True)
    with open(os.path.join(work, f"{net}.dump.log"), "w") as log:
        subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit",
                        f"{net}.dump.tcl"], cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    return deck


def read_deck(path):
    # The deck's resistor section is all that is used. This OpenROAD build stops with
    # "map::at" while writing the sinks that follow it, so the section end is checked instead.
    resistors = {}
    item = re.compile(r'^R\d+ (\S+) (\S+) R=(\S+)$')
    node = re.compile(r'^(ITerm|BPin)?Node_(M\d+)_(-?\d+)_(-?\d+)$')
    section = None
    complete = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("*"):
                if line == "* Resistive network":
                    section = "R"
                elif section == "R":
                    complete = True
                    section = None
                continue
            if section != "R" or not line:
                continue
            found = item.match(line)
            if not found:
                fail(f"unparsed deck line: {line}")
            ends = []
            for name in found.group(1, 2):
                parts = node.match(name)
                if not parts:
                    fail(f"unparsed deck node: {name}")
                ends.append((parts.group(1) or "", parts.group(2), int(parts.group(3)), int(parts.group(4))))
            resistors.setdefault(edge_key(ends[0], ends[1]), float(found.group(3)))
    if not complete or not resistors:
        fail(f"deck {path} has no complete resistor section")
    return resistors


def edge_key(first, second):
    return (first, second) if first <= second else (second, first)


def node_of(layer, x_um, y_um, dbu, kind=""):
    return (kind, layer, int(round(float(x_um) * dbu)), int(round(float(y_um) * dbu)))


def read_currents(path, dbu):
    header = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
    currents = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != header:
            fail(f"{path} does not start with the expected header")
        for number, row in enumerate(rows, start=2):
            try:
                first = node_of(row[0], row[1], row[2], dbu)
                second = node_of(row[3], row[4], row[5], dbu)
                current = float(row[6])
            except (IndexError, ValueError):
                fail(f"{path} line {number} unparsed: {row}")
            if len(row) != 7 or not math.isfinite(current) or current < 0:
                fail(f"{path} line {number} malformed: {row}")
            currents[edge_key(first, second)] = current
    if not currents:
        fail(f"{path} holds no segments")
    return currents


def read_log(path):
    text = open(path).read()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("drop", "Worstcase IR drop")):
        match = re.search(r'^' + label + r'\s*:\s*(\S+) V$', text, re.M)
        if not match:
            fail(f"no '{label}' line in {path}")
        figures[key] = float(match.group(1))
    return figures


def read_worst(path, ground, instance=None):
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    worst = None
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != header:
            fail(f"{path} does not start with the expected header")
        for number, row in enumerate(rows, start=2):
            try:
                voltage = float(row[5])
            except (IndexError, ValueError):
                fail(f"{path} line {number} unparsed: {row}")
            if instance is not None and row[0].replace("\\", "") != instance:
                continue
            if worst is None or (voltage > worst[5] if ground else voltage < worst[5]):
                worst = (row[0], row[1], row[2], float(row[3]), float(row[4]), voltage)
    if worst is None:
        fail(f"{path} holds no terminals" + (f" of {instance}" if instance else ""))
    return worst


def segment_layer(first, second):
    if first[1] == second[1]:
        return first[1]
    low = min(int(first[1][1:]), int(second[1][1:]))
    return f"V{low}"


def main():
    parser = argparse.ArgumentParser(description="Split the worst static drop of a net by layer.")
    parser.add_argument("ir_dir", help="the sign-off run's ir folder")
    parser.add_argument("net")
    parser.add_argument("--odb", help="database for the deck (default: the run's layout/final.odb)")
    parser.add_argument("--deck", help="an existing write_pg_spice deck of the same grid")
    parser.add_argument("--work", default="build/ir_layers", help="folder for the deck")
    parser.add_argument("--dbu", type=int, default=1000, help="database units per um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=0.005,
                        help="allowed relative difference between path sum and reported drop")
    parser.add_argument("--path", action="store_true", help="also print every segment of the path")
    parser.add_argument("--instance", help="follow this instance instead of the worst one")
    args = parser.parse_args()

    # Read the analysis settings
    stem = os.path.join(args.ir_dir, args.net)
    for suffix in (".tcl", ".log", ".current.csv", ".voltage.csv"):
        if not os.path.isfile(stem + suffix):
            fail(f"missing {stem + suffix}")
    tcl_text = open(stem + ".tcl").read()
    volts = float(read_setting(tcl_text, "volts").strip('"'))
    sources = read_sources(tcl_text)
    print(f"ir_layers: {args.net} at {volts} V, {len(sources)} source boxes", flush=True)

    # Read the segment currents and the worst terminal
    logged = read_log(stem + ".log")
    ground = logged["supply"] == 0.0
    currents = read_currents(stem + ".current.csv", args.dbu)
    worst = read_worst(stem + ".voltage.csv", ground, args.instance)
    reported = abs(worst[5] - logged["supply"])
    if args.instance is None and abs(reported - logged["drop"]) > 0.005 * logged["drop"]:
        fail(f"worst terminal drop {1000 * reported:.3f} mV differs from the log's "
             f"{1000 * logged['drop']:.3f} mV")
    print(f"ir_layers: {len(currents)} segments, worst terminal {worst[0]}/{worst[1]} "
          f"on {worst[2]} at ({worst[3]:.3f}, {worst[4]:.3f}), drop {1000 * reported:.2f} mV "
          f"({100 * reported / volts:.3f}%)", flush=True)

    # Read the resistances
    deck = args.deck
    if deck is None:
        run_dir = os.path.dirname(os.path.abspath(args.ir_dir))
        odb = args.odb or os.path.join(run_dir, "layout", "final.odb")
        if not os.path.isfile(odb):
            fail(f"missing database {odb}")
        deck = write_deck(args.ir_dir, args.net, os.path.abspath(odb), args.work, args.threads)
    if not os.path.isfile(deck):
        fail(f"missing deck {deck}")
    resistors = read_deck(deck)
    print(f"ir_layers: {len(resistors)} resistors in {deck}", flush=True)

    # Pair every segment with its resistance
    neighbours = defaultdict(list)
    missing = 0
    for key, current in currents.items():
        if key not in resistors:
            missing += 1
            continue
        drop = current * resistors[key]
        first, second = key
        neighbours[first].append((second, drop, current))
        neighbours[second].append((first, drop, current))
    if missing:
        fail(f"{missing} segments of the current file have no resistor in the deck")

    # Find the grid nodes under the terminal and under the feeds
    terminal = node_of(worst[2], worst[3], worst[4], args.dbu, "ITerm")
    pins = set()
    feeds = set()
    for first, second in resistors:
        for end, other in ((first, second), (second, first)):
            if end == terminal and other in neighbours:
                pins.add(other)
            if end[0] == "BPin" and other in neighbours:
                feeds.add(other)
    if not pins:
        fail(f"worst terminal node {terminal} has no grid node in the deck")

    # The solver holds every node under a source box at the supply, not only the pin's own
    for node in neighbours:
        for layer, x_min, y_min, x_max, y_max in sources:
            if node[1] == layer and x_min <= node[2] <= x_max and y_min <= node[3] <= y_max:
                feeds.add(node)
    if not feeds:
        fail("the deck has no source pins")
    print(f"ir_layers: {len(feeds)} source nodes, {len(pins)} grid nodes under the terminal",
          flush=True)

    # Solve node drops as shortest paths from the sources, since every branch drop is exact
    # and voltage falls monotonically from the feeds
    distance = {node: 0.0 for node in feeds}
    queue = [(0.0, node) for node in feeds]
    heapq.heapify(queue)
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance.get(node, math.inf):
            continue
        for other, drop, _ in neighbours[node]:
            there = here + drop
            if there < distance.get(other, math.inf):
                distance[other] = there
                heapq.heappush(queue, (there, other))

    # Start from the terminal's grid node with the largest drop
    reached = [node for node in pins if node in distance]
    if not reached:
        fail("the worst terminal is not connected to a source")
    start = max(reached, key=lambda node: distance[node])

    # Walk upstream along the branch carrying the most current
    by_layer = defaultdict(float)
    current_by_layer = defaultdict(float)
    path = []
    node = start
    while node not in feeds:
        upstream = [(current, other, drop) for other, drop, current in neighbours[node]
                    if distance[other] < distance[node]]
        if not upstream:
            fail(f"walk stopped at {node}, which has no upstream branch")
        current, other, drop = max(upstream)
        layer = segment_layer(node, other)
        by_layer[layer] += drop
        current_by_layer[layer] = max(current_by_layer[layer], current)
        path.append((node, other, layer, current, drop))
        node = other
    total = sum(by_layer.values())

    # Print the path
    if args.path:
        for first, second, layer, current, drop in reversed(path):
            print(f"  {layer:4s} {first[2] / args.dbu:9.3f} {first[3] / args.dbu:9.3f} -> "
                  f"{second[2] / args.dbu:9.3f} {second[3] / args.dbu:9.3f}  "
                  f"{1000 * current:8.3f} mA  {1000 * drop:7.3f} mV")

    # Print the table
    print(f"\nDrop from the source at ({node[2] / args.dbu:.3f}, {node[3] / args.dbu:.3f}) "
          f"to {worst[0]}/{worst[1]}, {len(path)} segments\n")
    print(f"{'layer':6s} {'drop mV':>8s} {'share':>7s} {'max mA':>8s}")
    for layer in LAYER_ORDER:
        if layer in by_layer:
            print(f"{layer:6s} {1000 * by_layer[layer]:8.3f} {100 * by_layer[layer] / total:6.1f}% "
                  f"{1000 * current_by_layer[layer]:8.3f}")
    print(f"{'total':6s} {1000 * total:8.3f} {100.0:6.1f}%")
    print(f"\nnode drop {1000 * distance[start]:.3f} mV, path sum {1000 * total:.3f} mV, "
          f"reported {1000 * reported:.3f} mV")

    # Check the sum against the solver's drop
    error = abs(total - reported) / reported
    if error > args.tolerance:
        fail(f"path sum differs from the reported drop by {100 * error:.2f}% "
             f"(limit {100 * args.tolerance:.2f}%)")
    print(f"ir_layers: PASS, path sum within {100 * error:.2f}% of the reported drop")


if __name__ == "__main__":
    main()
