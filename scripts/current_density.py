#!/usr/bin/env python3
"""Compare every supply grid segment and via of a sign-off ir run with the
technology LEF's DC current density limits."""

import argparse
import collections
import csv
import math
import pathlib
import re
import sys

import numpy

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE = 20000
# The solver merges grid nodes closer than its node pitch, so a via's two
# ends can lie some microns from the array that they stand for.
MATCH = 10000


class CheckError(Exception):
    pass


def tokens_of(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    return text.split()


# LEF files as top-level blocks
def lef_blocks(path):
    words = tokens_of(path)
    blocks, index = [], 0
    while index < len(words):
        keyword = words[index].upper()
        if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            end = index + 1
            while not (words[end] == "END" and words[end + 1].upper() == keyword):
                end += 1
            index = end + 2
        elif keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = words[index + 1]
            end = index + 2
            while not (words[end] == "END" and words[end + 1] == name):
                end += 1
                if end + 1 >= len(words):
                    raise CheckError(f"{path}: {keyword} {name} has no END")
            blocks.append((keyword, name, words[index + 2:end]))
            index = end + 2
        elif keyword == "END":
            index += 2
        else:
            index = words.index(";", index) + 1
    return blocks


# technology LEF: layer order, limits and fixed vias
def read_tech(path):
    layers, kinds, limits, vias = [], {}, {}, {}
    for keyword, name, body in lef_blocks(path):
        if keyword == "VIA":
            vias[name] = lef_via_shapes(body, path, name)
        if keyword != "LAYER" or "TYPE" not in body:
            continue
        kind = body[body.index("TYPE") + 1]
        if kind not in ("ROUTING", "CUT"):
            continue
        layers.append(name)
        kinds[name] = kind
        for at, item in enumerate(body):
            if item == "DCCURRENTDENSITY":
                statement = body[at + 1:body.index(";", at)]
                if len(statement) != 2 or statement[0] != "AVERAGE":
                    raise CheckError(f"{path}: DCCURRENTDENSITY of {name} is not a single average: "
                                     f"{' '.join(statement)}")
                limits[name] = float(statement[1])
    return layers, kinds, limits, vias


def lef_via_shapes(body, path, name):
    shapes, layer, at = [], None, 0
    while at < len(body):
        if body[at] == "LAYER":
            layer = body[at + 1]
            at += 3
        elif body[at] == "RECT":
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in body[at + 1:at + 5])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            at += 6
        elif body[at] in ("POLYGON", "VIARULE"):
            raise CheckError(f"{path}: via {name} has a {body[at]}, which this check does not read")
        else:
            at += 1
    return shapes


# supply pin shapes of the cell LEFs
def read_cells(paths, wanted_pins):
    cells = {}
    for path in paths:
        for keyword, name, body in lef_blocks(path):
            if keyword != "MACRO":
                continue
            size = None
            if "SIZE" in body:
                at = body.index("SIZE")
                size = (round(float(body[at + 1]) * 1000), round(float(body[at + 3]) * 1000))
            pins = {}
            at = 0
            while at < len(body):
                if body[at] == "PIN" and body[at + 1] in wanted_pins:
                    pin = body[at + 1]
                    stop = at + 2
                    while not (body[stop] == "END" and body[stop + 1] == pin):
                        stop += 1
                    pins[pin] = lef_pin_shapes(body[at + 2:stop], path, name, pin)
                    at = stop + 2
                else:
                    at += 1
            cells[name] = (size, pins)
    return cells


def lef_pin_shapes(body, path, cell, pin):
    shapes, layer, at = [], None, 0
    while at < len(body):
        if body[at] == "LAYER":
            layer = body[at + 1]
            at += 3
        elif body[at] == "RECT":
            values = body[at + 1:at + 5]
            if values[0] == "MASK":
                raise CheckError(f"{path}: {cell} {pin} has a masked RECT")
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in values)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            at += 6
        elif body[at] in ("POLYGON", "PATH", "VIA"):
            raise CheckError(f"{path}: {cell} {pin} has a {body[at]}, which this check does not read")
        else:
            at += 1
    return shapes


def orient(box, orientation, width, height):
    x0, y0, x1, y1 = box
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        x, y = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orientation]
        corners.append((x, y))
    (a, b), (c, d) = corners
    return min(a, c), min(b, d), max(a, c), max(b, d)


# DEF: vias, components, supply nets
def read_def(path, nets):
    text = pathlib.Path(path).read_text()
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not unit or int(unit.group(1)) != 1000:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS 1000")

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not found:
            raise CheckError(f"{path}: no {name} section")
        return found.group(1)

    vias = {}
    for entry in section("VIAS").split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unread via entry '{entry.strip()}'")
        vias[words[1]] = words[2:]

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.M | re.S):
        where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if where:
            components[match.group(1)] = (match.group(2), int(where.group(1)), int(where.group(2)), where.group(3))

    special = section("SPECIALNETS")
    wires = {}
    for net in nets:
        found = re.search(rf"^\s*- {re.escape(net)} (.*?);\s*$", special, re.M | re.S)
        if not found:
            raise CheckError(f"{path}: no special net {net}")
        wires[net] = found.group(1)

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", section("PINS"), re.M | re.S):
        if match.group(2) not in nets:
            continue
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                r"\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3)):
            layer = port.group(1)
            x0, y0, x1, y1, x, y = (int(value) for value in port.groups()[1:7])
            if port.group(8) != "N":
                raise CheckError(f"{path}: pin {match.group(1)} is turned ({port.group(8)})")
            pins.setdefault(match.group(2), []).append((layer, x + x0, y + y0, x + x1, y + y1))
    return vias, components, wires, pins


def def_via_shapes(name, def_vias, tech_vias, kinds):
    """Metal boxes and cut boxes of a via about its origin."""
    if name in tech_vias:
        shapes = tech_vias[name]
    else:
        if name not in def_vias:
            raise CheckError(f"via {name} is defined neither in the DEF nor in the technology LEF")
        words = def_vias[name]
        fields = {}
        at = 0
        while at < len(words):
            if words[at] != "+":
                raise CheckError(f"via {name}: unread word {words[at]}")
            key = words[at + 1]
            stop = at + 2
            while stop < len(words) and words[stop] != "+":
                stop += 1
            fields[key] = words[at + 2:stop]
            at = stop
        unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}
        if unknown:
            raise CheckError(f"via {name}: {' '.join(sorted(unknown))} not read by this check")
        bottom, cut, top = fields["LAYERS"]
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        left, low = -width // 2, -height // 2
        shapes = [(bottom, left - bottom_x, low - bottom_y, left + width + bottom_x, low + height + bottom_y),
                  (top, left - top_x, low - top_y, left + width + top_x, low + height + top_y)]
        for row in range(rows):
            for column in range(columns):
                x = left + column * (cut_x + space_x)
                y = low + row * (cut_y + space_y)
                shapes.append((cut, x, y, x + cut_x, y + cut_y))
    cuts = [shape for shape in shapes if kinds.get(shape[0]) == "CUT"]
    metals = [shape for shape in shapes if kinds.get(shape[0]) == "ROUTING"]
    if not cuts or len({shape[0] for shape in cuts}) != 1 or len(metals) < 2:
        raise CheckError(f"via {name}: not one cut layer between two metals")
    return metals, cuts


def net_geometry(net, wiring, vias, tech_vias, kinds, components, cells, pins):
    """Metal rectangles by layer and via arrays by cut layer, in database units."""
    rects = collections.defaultdict(list)
    arrays = collections.defaultdict(list)
    connections = re.findall(r"\( (\S+) (\S+) \)", wiring.split("+ ROUTED")[0])
    for layer, *box in pins.get(net, []):
        rects[layer].append(tuple(box))
    for instance, pin in connections:
        if instance == "PIN":
            continue
        chosen = components.items() if instance == "*" else [(instance, components.get(instance))]
        for name, placed in chosen:
            if placed is None:
                raise CheckError(f"{net}: instance {name} is not placed")
            master, x, y, orientation = placed
            if master not in cells:
                raise CheckError(f"{net}: no LEF for {master} of {name}")
            size, shapes = cells[master]
            if pin not in shapes:
                if instance == "*":
                    continue
                raise CheckError(f"{net}: {master} has no pin {pin}")
            for layer, *box in shapes[pin]:
                x0, y0, x1, y1 = orient(box, orientation, *size)
                rects[layer].append((x + x0, y + y0, x + x1, y + y1))
    body = wiring.split("+ ROUTED", 1)
    if len(body) != 2:
        raise CheckError(f"{net}: no routed special wiring")
    cache = {}
    for piece in re.split(r"\bNEW\b", body[1]):
        words = piece.replace("+ SHAPE", "").split()
        words = [word for word in words if word not in ("+", "SHAPE")]
        if not words:
            continue
        layer, width = words[0], int(words[1])
        rest = words[2:]
        if rest and rest[0] in ("RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE",
                                "COREWIRE", "BLOCKWIRE", "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL"):
            rest = rest[1:]
        points, via, at = [], None, 0
        while at < len(rest):
            if rest[at] == "(":
                close = rest.index(")", at)
                values = rest[at + 1:close]
                if len(values) not in (2, 3):
                    raise CheckError(f"{net}: unread point in '{piece.strip()}'")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                at = close + 1
            elif at == len(rest) - 1 and points:
                via = rest[at]
                at += 1
            else:
                raise CheckError(f"{net}: unread word '{rest[at]}' in '{piece.strip()}'")
        if via:
            if via not in cache:
                cache[via] = def_via_shapes(via, vias, tech_vias, kinds)
            metals, cuts = cache[via]
            x, y = points[-1]
            for metal, x0, y0, x1, y1 in metals:
                rects[metal].append((x + x0, y + y0, x + x1, y + y1))
            cut_layer = cuts[0][0]
            box = (x + min(c[1] for c in cuts), y + min(c[2] for c in cuts),
                   x + max(c[3] for c in cuts), y + max(c[4] for c in cuts))
            arrays[cut_layer].append((via, x, y, box, len(cuts)))
            points = points[:-1]
        half = width // 2
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            if xa != xb and ya != yb:
                raise CheckError(f"{net}: diagonal wire in '{piece.strip()}'")
            rects[layer].append((min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))
    return rects, arrays


class Index:
    """Rectangles of one layer, filed by the tiles they touch."""

    def __init__(self, rects):
        self.boxes = numpy.array(rects, dtype=numpy.int64).reshape(-1, 4)
        tiles = collections.defaultdict(list)
        for number, (x0, y0, x1, y1) in enumerate(rects):
            for column in range(x0 // TILE, x1 // TILE + 1):
                for row in range(y0 // TILE, y1 // TILE + 1):
                    tiles[column, row].append(number)
        self.tiles = {key: numpy.array(value) for key, value in tiles.items()}

    def holding(self, x, y):
        found = self.tiles.get((x // TILE, y // TILE))
        if found is None:
            return numpy.zeros((0, 4), dtype=numpy.int64)
        boxes = self.boxes[found]
        inside = (boxes[:, 0] <= x) & (x <= boxes[:, 2]) & (boxes[:, 1] <= y) & (y <= boxes[:, 3])
        return boxes[inside]


def segment_widths(index, x0, y0, x1, y1):
    """Width across each segment: the narrowest rectangle of the layer that
    holds both ends, else the narrowest that holds either end; 0 where no
    metal holds an end."""
    along_x = numpy.abs(x1 - x0) >= numpy.abs(y1 - y0)
    widths = numpy.zeros(len(x0), dtype=numpy.int64)
    tiles = collections.defaultdict(list)
    for number, key in enumerate(zip((x0 // TILE).tolist(), (y0 // TILE).tolist())):
        tiles[key].append(number)
    loose = []
    for key, members in tiles.items():
        members = numpy.array(members)
        found = index.tiles.get(key)
        if found is None:
            loose.extend(members.tolist())
            continue
        boxes = index.boxes[found]
        ax, ay, bx, by = (values[members][:, None] for values in (x0, y0, x1, y1))
        holds = ((boxes[:, 0] <= numpy.minimum(ax, bx)) & (numpy.maximum(ax, bx) <= boxes[:, 2])
                 & (boxes[:, 1] <= numpy.minimum(ay, by)) & (numpy.maximum(ay, by) <= boxes[:, 3]))
        across = numpy.where(along_x[members][:, None], boxes[:, 3] - boxes[:, 1], boxes[:, 2] - boxes[:, 0])
        across = numpy.where(holds, across, numpy.iinfo(numpy.int64).max)
        narrowest = across.min(axis=1)
        held = holds.any(axis=1)
        widths[members[held]] = narrowest[held]
        loose.extend(members[~held].tolist())
    for number in loose:
        candidates = [box for x, y in ((x0[number], y0[number]), (x1[number], y1[number]))
                      for box in index.holding(x, y)]
        if candidates:
            widths[number] = min(box[3] - box[1] if along_x[number] else box[2] - box[0] for box in candidates)
    return widths


def read_currents(path, routing):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: header is {header}, expected {HEADER}")
        for line, row in enumerate(reader, start=2):
            try:
                if len(row) != 7 or row[0] not in routing or row[3] not in routing:
                    raise ValueError
                values = [float(row[i]) for i in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values) or values[4] < 0:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}: line {line} does not parse: {','.join(row)}")
            rows.append((row[0], row[3], *values))
    if not rows:
        raise CheckError(f"{path}: no segments")
    return rows


def check_net(net, path, scale, rects, arrays, layers, kinds, limits, worst):
    routing = [layer for layer in layers if kinds[layer] == "ROUTING"]
    rows = read_currents(path, routing)
    level = {layer: number for number, layer in enumerate(layers)}
    by_layer = collections.defaultdict(list)
    by_cut = collections.defaultdict(list)
    for layer0, layer1, *values in rows:
        if layer0 == layer1:
            by_layer[layer0].append(values)
            continue
        low, high = sorted((layer0, layer1), key=level.get)
        if level[high] - level[low] != 2:
            raise CheckError(f"{path}: a via from {low} to {high} skips a layer")
        if layer0 != low:
            values = [values[2], values[3], values[0], values[1], values[4]]
        by_cut[layers[level[low] + 1]].append(values)

    largest = max(rows, key=lambda row: row[6])
    print(f"{net}: largest current {1000 * largest[6]:.2f} mA in the run, {1000 * scale * largest[6]:.2f} mA "
          f"scaled, {largest[0]} ({largest[2]:.3f}, {largest[3]:.3f}) to {largest[1]} "
          f"({largest[4]:.3f}, {largest[5]:.3f})")
    results, failures = [], [0, 0]
    for layer in routing:
        if layer not in by_layer:
            continue
        if layer not in limits:
            raise CheckError(f"{layer} carries current and the technology LEF gives it no limit")
        values = numpy.array(by_layer[layer])
        x0, y0, x1, y1 = (numpy.rint(values[:, i] * 1000).astype(numpy.int64) for i in range(4))
        milliamps = values[:, 4] * 1000 * scale
        widths = segment_widths(Index(rects.get(layer, [])), x0, y0, x1, y1)
        if (widths <= 0).any():
            number = int(numpy.argmax(widths <= 0))
            raise CheckError(f"{net} {layer}: no metal of the layout holds the segment "
                             f"({x0[number] / 1000:.3f}, {y0[number] / 1000:.3f})-"
                             f"({x1[number] / 1000:.3f}, {y1[number] / 1000:.3f}), "
                             f"{int((widths <= 0).sum())} segments in all")
        use = milliamps / (widths / 1000) / limits[layer]
        order = numpy.argsort(-use)
        failures[0] += int((use > 1).sum())
        entries = [(f"({x0[n] / 1000:.3f}, {y0[n] / 1000:.3f})-({x1[n] / 1000:.3f}, {y1[n] / 1000:.3f})",
                    milliamps[n], f"{widths[n] / 1000:.2f} um", milliamps[n] / (widths[n] / 1000),
                    "mA/um", use[n]) for n in order[:worst]]
        results.append((layer, len(values), int((use > 1).sum()), entries, limits[layer], "mA/um"))

    for cut in [layer for layer in layers if kinds[layer] == "CUT"]:
        if cut not in by_cut:
            continue
        if cut not in limits:
            raise CheckError(f"{cut} carries current and the technology LEF gives it no limit")
        placed = arrays.get(cut, [])
        if not placed:
            raise CheckError(f"{net} {cut}: vias in the ir results but no via array in the layout")
        index = Index([(x0 - MATCH, y0 - MATCH, x1 + MATCH, y1 + MATCH) for *_, (x0, y0, x1, y1), _ in placed])
        boxes = numpy.array([array[3] for array in placed], dtype=numpy.int64)
        current = numpy.zeros(len(placed))
        for ax, ay, bx, by, amps in by_cut[cut]:
            ends = [(round(ax * 1000), round(ay * 1000)), (round(bx * 1000), round(by * 1000))]
            near = numpy.unique(numpy.concatenate([index.tiles.get((x // TILE, y // TILE), numpy.zeros(0, int))
                                                   for x, y in ends]))
            gaps = numpy.zeros(len(near), dtype=numpy.int64)
            for x, y in ends:
                near_boxes = boxes[near]
                gaps += numpy.maximum(numpy.maximum(near_boxes[:, 0] - x, x - near_boxes[:, 2]), 0) \
                    + numpy.maximum(numpy.maximum(near_boxes[:, 1] - y, y - near_boxes[:, 3]), 0)
            order = numpy.argsort(gaps)
            if not len(near) or gaps[order[0]] > MATCH:
                raise CheckError(f"{net} {cut}: the via from ({ax:.3f}, {ay:.3f}) to ({bx:.3f}, {by:.3f}) "
                                 f"lies near no via array of the layout")
            if len(near) > 1 and gaps[order[1]] - gaps[order[0]] < MATCH // 10:
                raise CheckError(f"{net} {cut}: the via from ({ax:.3f}, {ay:.3f}) to ({bx:.3f}, {by:.3f}) "
                                 f"lies as near to two via arrays of the layout")
            current[near[order[0]]] += amps * 1000 * scale
        cuts = numpy.array([array[4] for array in placed])
        per_cut = current / cuts
        use = per_cut / limits[cut]
        order = numpy.argsort(-use)
        failures[1] += int((use > 1).sum())
        entries = [(f"{placed[n][0]} at ({placed[n][1] / 1000:.3f}, {placed[n][2] / 1000:.3f})",
                    current[n], f"{cuts[n]} cuts", per_cut[n], "mA/cut", use[n]) for n in order[:worst]]
        results.append((cut, f"{int((current > 0).sum())} of {len(placed)}", int((use > 1).sum()), entries,
                        limits[cut], "mA/cut"))
    return results, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the run judged")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, pad and SRAM LEFs")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="load against the run's own")
    parser.add_argument("--worst", type=int, default=3)
    args = parser.parse_args()

    try:
        for path in [args.def_file, args.tech_lef, *args.lef] + [f"{args.ir}/{net}.current.csv" for net in args.nets]:
            if not pathlib.Path(path).is_file():
                raise CheckError(f"missing input {path}")
        layers, kinds, limits, tech_vias = read_tech(args.tech_lef)
        vias, components, wiring, pins = read_def(args.def_file, args.nets)
        wanted = set()
        for net in args.nets:
            wanted.update(pin for _, pin in re.findall(r"\( (\S+) (\S+) \)", wiring[net].split("+ ROUTED")[0]))
        cells = read_cells(args.lef, wanted)
        print(f"current density at {args.scale:g} times the run's load, {args.ir}, {args.def_file}")
        print("limits: " + ", ".join(f"{layer} {limits[layer]:g}" for layer in layers if layer in limits)
              + " (mA/um of width for metals, mA per cut for vias)")
        failures = [0, 0]
        for net in args.nets:
            rects, arrays = net_geometry(net, wiring[net], vias, tech_vias, kinds, components, cells, pins)
            results, failed = check_net(net, f"{args.ir}/{net}.current.csv", args.scale, rects, arrays,
                                        layers, kinds, limits, args.worst)
            failures = [total + new for total, new in zip(failures, failed)]
            for layer, count, over, entries, limit, unit in results:
                kind = "via arrays" if unit == "mA/cut" else "segments"
                print(f"{net} {layer}: {count} {kind}, {over} over {limit:g} {unit}")
                for where, milliamps, size, density, unit_name, use in entries:
                    print(f"  {where}  {milliamps:.3f} mA over {size}, {density:.3f} {unit_name}, "
                          f"margin {100 * (1 - use):.1f}%")
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"current density: FAIL, {error}")
        return 1
    if any(failures):
        print(f"current density: FAIL, over their limit: {failures[0]} segments, {failures[1]} via arrays")
        return 1
    print("current density: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
