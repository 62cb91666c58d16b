#!/usr/bin/env python3
"""Draw each rail's static drop map from a sign-off run's ir folder."""

import argparse
import csv
import pathlib
import re
import struct
import sys
import tomllib
import zlib

import numpy

WHITE = (255, 255, 255)
GREY = (110, 110, 110)
MAGENTA = (255, 0, 255)
BAND = 64

# 5 by 7 glyphs for the scale's labels
GLYPHS = {
    "0": (".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."),
    "1": ("..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "2": (".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"),
    "3": ("#####", "...#.", "..#..", "...#.", "....#", "#...#", ".###."),
    "4": ("...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."),
    "5": ("#####", "#....", "####.", "....#", "....#", "#...#", ".###."),
    "6": ("..##.", ".#...", "#....", "####.", "#...#", "#...#", ".###."),
    "7": ("#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."),
    "8": (".###.", "#...#", "#...#", ".###.", "#...#", "#...#", ".###."),
    "9": (".###.", "#...#", "#...#", ".####", "....#", "...#.", ".##.."),
    ".": (".....", ".....", ".....", ".....", ".....", ".##..", ".##.."),
    " ": (".....",) * 7,
    "V": ("#...#", "#...#", "#...#", "#...#", "#...#", ".#.#.", "..#.."),
    "D": ("###..", "#..#.", "#...#", "#...#", "#...#", "#..#.", "###.."),
    "S": (".####", "#....", "#....", ".###.", "....#", "....#", "####."),
    "d": ("....#", "....#", ".##.#", "#..##", "#...#", "#...#", ".####"),
    "i": ("..#..", ".....", ".##..", "..#..", "..#..", "..#..", ".###."),
    "l": (".##..", "..#..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "m": (".....", ".....", "##.#.", "#.#.#", "#.#.#", "#...#", "#...#"),
    "o": (".....", ".....", ".###.", "#...#", "#...#", "#...#", ".###."),
    "p": (".....", ".....", "####.", "#...#", "####.", "#....", "#...."),
    "r": (".....", ".....", "#.##.", "##..#", "#....", "#....", "#...."),
    "s": (".....", ".....", ".###.", "#....", ".###.", "....#", "####."),
    "t": (".#...", ".#...", "###..", ".#...", ".#...", ".#..#", "..##."),
    "w": (".....", ".....", "#...#", "#...#", "#.#.#", "#.#.#", ".#.#."),
}


def read_pins(path):
    xs, ys, volts = [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not volts:
        sys.exit(f"ir_map: no pins in {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_report(path):
    text = path.read_text()
    fields = {}
    for key, pattern in (("supply", r"Supply voltage\s*:\s*(\S+) V"),
                         ("worst", r"Worstcase IR drop\s*:\s*(\S+) V"),
                         ("percent", r"Percentage drop\s*:\s*(\S+) %")):
        found = re.search(pattern, text)
        if not found:
            sys.exit(f"ir_map: no '{pattern}' in {path}")
        fields[key] = float(found.group(1))
    return fields


def read_sources(path):
    """Feed points of the run, as its analysis script lists them (layer and box in database units)."""
    text = path.read_text()
    line = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    boxes = re.findall(r'\[list "\S+" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1)) if line else []
    if not boxes:
        sys.exit(f"ir_map: no feed points in {path}")
    return [tuple(float(value) for value in box) for box in boxes]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    text = pathlib.Path(path).read_text()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    side = (float(die.group(3)) - float(die.group(1))) / unit
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    placed = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
        where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if where:
            placed.append((match.group(1), match.group(2), float(where.group(1)) / unit,
                           float(where.group(2)) / unit, where.group(3)))
    pins = {}
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", section, re.M | re.S):
        body = match.group(3)
        for port in re.finditer(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                r"\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", body):
            x0, y0, x1, y1, x, y = (float(value) / unit for value in port.groups())
            pins.setdefault(match.group(2), []).append((x + x0, y + y0, x + x1, y + y1))
    return unit, side, placed, pins


def write_png(path, pixels, comment):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(share):
    red = 255 * share
    green = 255 * (1.0 - numpy.abs(2.0 * share - 1.0))
    blue = 255 * (1.0 - share)
    return numpy.stack([red, green, blue], axis=-1).astype(numpy.uint8)


class Canvas:
    def __init__(self, size, side):
        self.size = size
        self.scale = size / side
        self.pixels = numpy.zeros((size + BAND, size, 3), dtype=numpy.uint8)

    def point(self, x, y):
        column = int(numpy.clip(x * self.scale, 0, self.size - 1))
        row = int(numpy.clip((1.0 - y * self.scale / self.size) * self.size, 0, self.size - 1))
        return row, column

    def box(self, x0, y0, x1, y1, rgb, filled=False):
        row1, column0 = self.point(x0, y0)
        row0, column1 = self.point(x1, y1)
        if filled:
            self.pixels[row0:row1 + 1, column0:column1 + 1] = rgb
            return
        self.pixels[row0, column0:column1 + 1] = rgb
        self.pixels[row1, column0:column1 + 1] = rgb
        self.pixels[row0:row1 + 1, column0] = rgb
        self.pixels[row0:row1 + 1, column1] = rgb

    def ring(self, x, y, radius, rgb):
        row, column = self.point(x, y)
        angles = numpy.linspace(0.0, 2.0 * numpy.pi, 400)
        for width in (0, 1):
            rows = numpy.clip((row + (radius + width) * numpy.sin(angles)).astype(int), 0, self.size - 1)
            columns = numpy.clip((column + (radius + width) * numpy.cos(angles)).astype(int), 0, self.size - 1)
            self.pixels[rows, columns] = rgb
        self.pixels[max(row - 3, 0):row + 4, column] = rgb
        self.pixels[row, max(column - 3, 0):column + 4] = rgb

    def text(self, words, row, column, rgb, zoom=2):
        """Write words with their top left corner at row, column; gives the right edge."""
        for character in words:
            for line, bits in enumerate(GLYPHS[character]):
                for place, bit in enumerate(bits):
                    if bit == "#":
                        top, left = row + line * zoom, column + place * zoom
                        self.pixels[top:top + zoom, left:left + zoom] = rgb
            column += 6 * zoom
        return column


def text_width(words, zoom=2):
    return 6 * zoom * len(words) - zoom


def label_column(centre, width, lowest, size):
    return int(min(max(centre - width / 2, lowest), size - width - 4))


def draw(net, run, unit, side, placed, sizes, out, size, limit):
    report = read_report(run / "ir" / f"{net}.log")
    xs, ys, volts = read_pins(run / "ir" / f"{net}.voltage.csv")
    ideal = report["supply"] if net != "VSS" else 0.0
    drop = numpy.abs(volts - ideal)
    worst_index = int(drop.argmax())
    worst = float(drop[worst_index])
    # Colour runs from no drop to the limit, or to the worst pin where that
    # is over the limit, so that maps of two runs compare and red is near
    # the limit.
    top = max(worst, limit)

    canvas = Canvas(size, side)
    columns = numpy.clip((xs * canvas.scale).astype(int), 0, size - 1)
    rows = numpy.clip(((1.0 - ys / side) * size).astype(int), 0, size - 1)
    grid = numpy.full((size, size), -1.0)
    numpy.maximum.at(grid, (rows, columns), drop)
    covered = grid >= 0
    canvas.pixels[:size][covered] = colour(numpy.clip(grid[covered] / top, 0.0, 1.0))

    # macros and the rail's feed points
    for name, master, x, y, orient in placed:
        if master not in sizes or not master.startswith("RM_"):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        canvas.box(x, y, x + width, y + height, WHITE)
    sources = read_sources(run / "ir" / f"{net}.tcl")
    for other in ("VDD", "VSS"):
        if other != net:
            for box in read_sources(run / "ir" / f"{other}.tcl"):
                canvas.box(*(value / unit for value in box), GREY)
    for box in sources:
        canvas.box(*(value / unit for value in box), WHITE, filled=True)
    canvas.ring(xs[worst_index], ys[worst_index], 9, MAGENTA)

    # scale bar from no drop, worst pin above it and limit below
    bar_top = size + 22
    canvas.pixels[bar_top:bar_top + 16] = colour(numpy.linspace(0.0, 1.0, size)[None, :].repeat(16, axis=0))
    worst_column = min(int(worst / top * size), size - 2)
    limit_column = min(int(limit / top * size), size - 2)
    canvas.pixels[bar_top - 4:bar_top + 16, worst_column:worst_column + 2] = MAGENTA
    canvas.pixels[bar_top:bar_top + 21, limit_column:limit_column + 2] = WHITE
    title = f"{net} drop"
    title_end = canvas.text(title, size + 3, 2, WHITE)
    worst_label = f"worst {1000.0 * report['worst']:.3g} mV"
    canvas.text(worst_label, size + 3, label_column(worst_column, text_width(worst_label), title_end + 12, size),
                MAGENTA)
    zero_end = canvas.text("0 mV", bar_top + 24, 2, WHITE)
    limit_label = f"limit {1000.0 * limit:.1f} mV"
    canvas.text(limit_label, bar_top + 24, label_column(limit_column, text_width(limit_label), zero_end + 12, size),
                WHITE)

    path = out / f"ir_{net.lower()}.png"
    write_png(path, canvas.pixels, f"drawn by scripts/ir_map.py from {run / 'ir'}")
    print(f"ir_map {net}: {report['percent']:.3f}% ({1000.0 * report['worst']:.2f} mV) worst, "
          f"map 0 mV (blue) to {1000.0 * top:.2f} mV (red), limit {1000.0 * limit:.2f} mV, "
          f"worst pin {xs[worst_index]:.1f} {ys[worst_index]:.1f} um, "
          f"{len(sources)} feed points, {len(volts)} pins, {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run's folder, which holds ir/")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the run judged")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True, help="the specification's limits file, with ir_drop_pct")
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=600)
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    unit, side, placed, _ = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    if not any(master.startswith("RM_") and master in sizes for _, master, *_ in placed):
        sys.exit("ir_map: no SRAM of the layout found in the LEFs")
    with open(args.limits, "rb") as handle:
        percent = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if percent is None:
        sys.exit(f"ir_map: no [limits] ir_drop_pct in {args.limits}")
    # VSS's report gives 0 V as its supply, so both rails take VDD's
    limit = percent / 100.0 * read_report(run / "ir" / "VDD.log")["supply"]
    for net in ("VDD", "VSS"):
        draw(net, run, unit, side, placed, sizes, out, args.size, limit)


if __name__ == "__main__":
    main()
