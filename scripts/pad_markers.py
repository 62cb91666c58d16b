#!/usr/bin/env python3
"""List the bond pad exit markers (Pad.fR) of a sign-off drc run by pad.

Sign-off's drc check notes the kit's Pad.fR markers, where a bond pad
meets its I/O cell, and does not count them. This script reads every
result database of that check, takes each Pad.fR marker, and assigns it
to the pad of the final DEF whose bond pad or I/O cell outline holds it.
It writes a table by rule with the kit's text for each rule, one by I/O
cell, and one row per pad with its markers.

It fails on a missing or unreadable result database, on a marker whose
place it cannot parse, on a marker outside every pad's outline or inside
two, and on a run with no Pad.fR marker at all (the deck then did not
run its pad rules, or the marker names changed).
"""

import argparse
import glob
import re
import sys
import xml.etree.ElementTree as ElementTree

RULE = re.compile(r"^'?(Pad\.fR_\w+)'?$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def fail(message):
    print(f"pad markers: FAIL, {message}")
    sys.exit(1)


def bond_pads(def_path, master_prefix):
    """Bond pad instances of the DEF: name -> lower left corner in um."""
    try:
        text = open(def_path, encoding="utf-8").read()
    except OSError as error:
        fail(f"no DEF {def_path} ({error})")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if units is None or section is None:
        fail(f"DEF {def_path} lacks its UNITS line or its COMPONENTS section")
    pads = {}
    masters = {}
    places = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1]] = words[2]
            if "(" in words and words.index("(") + 4 < len(words):
                at = words.index("(")
                places[words[1]] = ((float(words[at + 1]) / float(units.group(1)),
                                     float(words[at + 2]) / float(units.group(1))), words[at + 4])
        if len(words) < 3 or words[0] != "-" or not words[2].startswith(master_prefix):
            continue
        if "(" not in words:
            fail(f"bond pad {words[1]} has no place in the DEF")
        at = words.index("(")
        pads[words[1]] = (float(words[at + 1]) / float(units.group(1)),
                          float(words[at + 2]) / float(units.group(1)))
    if not pads:
        fail(f"DEF {def_path} has no {master_prefix}* instance")
    return pads, masters, places


def lef_sizes(paths):
    """Cell sizes of the LEF files: master -> (width, height) in um."""
    sizes = {}
    for path in paths:
        try:
            text = open(path, encoding="utf-8").read()
        except OSError as error:
            fail(f"no LEF {path} ({error})")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2), re.MULTILINE)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def outline(origin, orientation, size):
    """Box of a placed cell: DEF places the lower left corner of the turned cell."""
    width, height = size
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (origin[0], origin[1], origin[0] + width, origin[1] + height)


def inside(box, x, y, slack=0.01):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


parser = argparse.ArgumentParser()
parser.add_argument("--drc", required=True, help="sign-off's drc folder")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--bond-master", default="bondpad_70x70")
parser.add_argument("--bond-prefix", default="IO_BOND_",
                    help="a bond pad's instance name is its I/O cell's with this prefix")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the pads' sizes")
parser.add_argument("--output", required=True)
parser.add_argument("--source", required=True, help="the layout's name for the header")
arguments = parser.parse_args()

origins, masters, places = bond_pads(arguments.def_path, arguments.bond_master)
sizes = lef_sizes(arguments.lef)
# each bond pad sits on the I/O cell of its name without the prefix
io_cells = {}
for pad in origins:
    io_name = pad.removeprefix(arguments.bond_prefix)
    if io_name == pad or io_name not in masters:
        fail(f"bond pad {pad} has no I/O cell {io_name} in the DEF")
    io_cells[pad] = (io_name, masters[io_name])
# the outlines of each bond pad and its I/O cell, where its markers must lie
outlines = {}
for pad, (io_name, io_master) in io_cells.items():
    for name, master in ((pad, arguments.bond_master), (io_name, io_master)):
        if master not in sizes:
            fail(f"no SIZE of {master} in the LEF files")
        if name not in places:
            fail(f"{name} has no place in the DEF")
    outlines[pad] = [outline(*places[pad], sizes[arguments.bond_master]),
                     outline(*places[io_name], sizes[io_master])]
centres = {}
for name in origins:
    box = outline(*places[name], sizes.get(arguments.bond_master, (0.0, 0.0)))
    centres[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

databases = sorted(glob.glob(f"{arguments.drc}/**/*.lyrdb", recursive=True))
if not databases:
    fail(f"no result database under {arguments.drc}")

texts = {}
markers = []
for database in databases:
    try:
        root = ElementTree.parse(database).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"result database {database} unreadable ({error})")
    for category in root.iter("category"):
        name = category.findtext("name") or ""
        if name.startswith("Pad.fR"):
            texts[name] = " ".join((category.findtext("description") or "").split())
    items = root.find("items")
    if items is None:
        continue
    for item in items.iter("item"):
        match = RULE.match((item.findtext("category") or "").strip())
        if not match:
            continue
        rule = match.group(1)
        values = [value.text or "" for value in item.iter("value")]
        numbers = [float(number) for value in values for number in NUMBER.findall(value.split(":", 1)[-1])]
        if len(numbers) < 2 or len(numbers) % 2:
            fail(f"{database}: a {rule} marker with an unparsed place {values}")
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((rule, sum(xs) / len(xs), sum(ys) / len(ys), database))

if not markers:
    fail(f"no Pad.fR marker in {len(databases)} result databases; the pad rules did not run or were renamed")

by_pad = {}
by_rule = {}
for rule, x, y, database in markers:
    holders = [pad for pad, boxes in outlines.items() if any(inside(box, x, y) for box in boxes)]
    if len(holders) != 1:
        fail(f"{rule} marker at ({x:.2f}, {y:.2f}) um lies inside {len(holders)} pads' bond pad "
             f"or I/O cell, not one ({' '.join(holders) or 'none'})")
    pad = holders[0]
    by_pad.setdefault(pad, {}).setdefault(rule, 0)
    by_pad[pad][rule] += 1
    by_rule[rule] = by_rule.get(rule, 0) + 1

rules = sorted(by_rule)
lines = [
    f".. Generated by scripts/pad_markers.py (make pad-markers) from sign-off's drc result databases",
    f".. and the final DEF of {arguments.source}. Do not edit.",
    "",
    "Bond pad exit markers",
    "=====================",
    "",
    "The kit's recommended rule Pad.fR asks for 7 um of exit metal from a bond pad.",
    "Sign-off's drc check notes its markers as lying inside the kit's cells, where a",
    "bond pad meets its I/O cell, and does not count them. Each marker below is",
    "listed at the pad whose bond pad or I/O cell holds it.",
    "",
    ".. list-table:: Pad.fR markers by rule",
    "   :header-rows: 1",
    "",
    "   * - rule",
    "     - markers",
    "     - the kit's text",
]
for rule in rules:
    lines += [f"   * - {rule}", f"     - {by_rule[rule]}", f"     - {texts.get(rule, 'not in the result database')}"]
by_master = {}
for pad, counts in by_pad.items():
    entry = by_master.setdefault(io_cells[pad][1], [0, {}])
    entry[0] += 1
    for rule, count in counts.items():
        entry[1][rule] = entry[1].get(rule, 0) + count
lines += ["", ".. list-table:: Pad.fR markers by I/O cell",
          "   :header-rows: 1", "",
          "   * - I/O cell", "     - pads", "     - markers", "     - rules"]
for master in sorted(by_master):
    pads_of, counts = by_master[master]
    rule_list = ", ".join(f"{rule} {counts[rule]}" for rule in sorted(counts))
    lines += [f"   * - ``{master}``", f"     - {pads_of}", f"     - {sum(counts.values())}", f"     - {rule_list}"]
lines += ["", f"In all {len(markers)} markers at {len(by_pad)} of {len(centres)} pads. Each lies inside",
          "the outline of the pad it is listed at, its bond pad's or its I/O cell's, and of no other.", "",
          ".. list-table:: Pad.fR markers by pad, with the centre of its bond pad in um",
          "   :header-rows: 1", "",
          "   * - I/O cell", "     - cell", "     - x", "     - y", "     - markers", "     - rules"]
for pad in sorted(by_pad, key=lambda name: (centres[name][0], centres[name][1])):
    x, y = centres[pad]
    counts = by_pad[pad]
    rule_list = ", ".join(f"{rule} {counts[rule]}" for rule in sorted(counts))
    lines += [f"   * - ``{io_cells[pad][0]}``", f"     - ``{io_cells[pad][1]}``", f"     - {x:.2f}", f"     - {y:.2f}",
              f"     - {sum(counts.values())}", f"     - {rule_list}"]
unlisted = sorted(io_cells[pad][0] for pad in set(centres) - set(by_pad))
lines += ["", "I/O cells whose bond pad has no marker: " + (", ".join(f"``{name}``" for name in unlisted) if unlisted else "none") + "."]

with open(arguments.output, "w", encoding="utf-8") as output:
    output.write("\n".join(lines) + "\n")
print(f"pad markers: {len(markers)} Pad.fR markers at {len(by_pad)} of {len(centres)} bond pads, "
      f"{len(rules)} rules, from {len(databases)} result databases -> {arguments.output}")
