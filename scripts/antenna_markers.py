"""Marker count by rule of one run of the kit's antenna deck."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree

# rules that the kit's antenna deck writes, each as a category even when empty
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])


def fail(message):
    print(f"antenna: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--status", type=int, required=True)
parser.add_argument("--seconds", type=int, required=True)
parser.add_argument("--timeout", type=int, required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--counts", required=True)
arguments = parser.parse_args()

print(f"antenna: {arguments.gds}, top cell {arguments.top}")
print(f"antenna: run time {arguments.seconds} s, exit status {arguments.status}")

# the run itself
if arguments.status == 124 or arguments.seconds >= arguments.timeout:
    fail(f"the deck did not finish within {arguments.timeout} s")
try:
    with open(arguments.log, encoding="utf-8", errors="replace") as log_file:
        log = log_file.read()
except OSError as error:
    fail(f"no log of the run ({error})")
for line in ("Completed running Antenna checks.", "Total DRC Run time:"):
    if line not in log:
        fail(f"the runner did not finish, its log lacks '{line}'")

# The report is the deck's own result database. A deck stopped early
# writes none, and a partial one does not parse or lacks rules.
try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"report {arguments.report} missing or unreadable ({error})")
if root.findtext("top-cell") != arguments.top:
    fail(f"report is of top cell {root.findtext('top-cell')}, not {arguments.top}")
categories = [category.findtext("name") for category in root.iter("category")]
missing = [rule for rule in RULES if rule not in categories]
if missing:
    fail(f"report lacks the rules {' '.join(missing)}")
items = root.find("items")
if items is None:
    fail("report has no item list")

# markers by rule
counts = {rule: 0 for rule in RULES}
for item in items.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in counts:
        fail(f"marker of unknown rule '{rule}'")
    counts[rule] += 1
total = sum(counts.values())
with open(arguments.counts, "w") as counts_file:
    for rule in RULES:
        counts_file.write(f"{rule} {counts[rule]}\n")
for rule in RULES:
    if counts[rule] > 0:
        print(f"antenna: {rule:18} {counts[rule]}")
clean = sum(1 for rule in RULES if counts[rule] == 0)
print(f"antenna: {total} markers, none in {clean} of the deck's {len(RULES)} rules")

# The runner exits 1 when the report holds a marker and 0 when it holds none.
if total > 0:
    fail(f"{total} markers")
if arguments.status != 0:
    fail(f"the runner exited with {arguments.status} and no marker")
print("antenna: PASS")
