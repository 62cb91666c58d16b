#!/usr/bin/env python3
# Verdict of one eqcheck job, point by point
# usage: points.py JOB_NAME WORK_DIR EXIT_STATUS EXCEPTIONS
import json
import re
import sys

job, work, status, exceptions_file = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]


def fail(text):
    print(f"equiv: {job}: FAIL, {text}")
    sys.exit(1)


try:
    report = json.load(open(f"{work}/report.json"))
except (OSError, ValueError) as error:
    fail(f"no readable report ({error})")

# golden register cells by the net that they drive
register_nets = {}
cell = None
for line in open(f"{work}/in/ref.v"):
    match = re.match(r"\s*\) (\S+) \($", line)
    if match:
        cell = match.group(1)
        continue
    match = re.match(r"\s*\.Q\(\\?([^\s{}]+)\s*\)", line)
    if match and cell:
        register_nets[cell] = match.group(1)


def rtl_name(point):
    match = re.fullmatch(r"\\?(\S+?)(\[\d+\])?(:\w+)?", point)
    if not match or match.group(1) not in register_nets:
        return point
    return register_nets[match.group(1)] + (match.group(2) or "")


# written exceptions: job, point (where * stands for any text), reason
exceptions = []
for number, line in enumerate(open(exceptions_file), 1):
    line = line.split("#", 1)[0].strip()
    if not line:
        continue
    fields = line.split(None, 2)
    if len(fields) < 3:
        fail(f"{exceptions_file}:{number}: an exception needs a job, a point and a reason")
    fields[1] = re.compile(re.escape(fields[1]).replace(r"\*", ".*"))
    exceptions.append(fields)

verdict = report.get("verdict")
compare = report["designs"][0]["compare_points"]
counted = report["comparison"]
resources = report.get("resources") or {}
wall = resources.get("wall_s") or 0.0

# A pass counts only with every compare point decided by proof.
if status == 0 and verdict == "EQUIVALENT" and report.get("end") == "pass":
    left = {key: compare[key] for key in ("one_sided", "agreed_open", "open", "broken") if compare[key]}
    left.update({f"skipped {key}": value for key, value in compare["skipped"].items() if value})
    if left or counted["compare_points_compared"] != compare["collected"]:
        fail(f"{counted['compare_points_compared']} of {compare['collected']} compare points compared, left: {left}")
    registers = ""
    if "register by register" in report["claim"]:
        registers = f" and the next state of {report['designs'][0]['free_variables']['sequential_outputs']} paired registers"
    print(f"equiv: {job}: {compare['collected']} of {compare['collected']} compare points{registers} proved, {wall:.0f} s")
    print(f"equiv: {job}: {report['claim'].split(',')[0]}")
    sys.exit(0)

if verdict != "INCONCLUSIVE":
    fail(f"{verdict}, exit {status}: {report.get('why', '')[:600]}")

# Undecided points pass only if eqcheck names each one and an exception covers it.
undecided = None
named = []
for reason in report.get("reasons", []):
    match = re.match(r"(\d+) compare points are not decided: (.*)", reason.get("detail", ""))
    if match:
        undecided = int(match.group(1))
        named = [rtl_name(point.strip()) for point in match.group(2).split(",")]
if undecided is None:
    fail(f"no answer, exit {status}: {report.get('why', '')[:600]}")
print(f"equiv: {job}: {undecided} compare points not proved ({report['reasons'][0]['code']})")
print(f"equiv: {job}: named by the checker: {', '.join(named)}")
if len(named) < undecided:
    fail(f"{undecided - len(named)} of the points not proved go unnamed, so no exception can cover them")
uncovered = [point for point in named
             if not any(name == job and pattern.fullmatch(point) for name, pattern, _ in exceptions)]
if uncovered:
    fail(f"{len(uncovered)} points not proved and not excepted: {', '.join(uncovered)}")
for point in named:
    reason = next(text for name, pattern, text in exceptions if name == job and pattern.fullmatch(point))
    print(f"equiv: {job}: excepted {point}: {reason}")
print(f"equiv: {job}: pass with {undecided} excepted points")
