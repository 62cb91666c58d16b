#!/usr/bin/env python3
"""Power of each unit of the chip in each power run, from an instance power report."""

import argparse
import collections
import sys

CORE = "u_core"
CLOCK_TREE = "clock tree buffers"
CLOCK_GATES = "clock gates"
NO_UNIT = "no unit"
SRAMS = "SRAMs"
PADS = "pads"
GROUP_TOLERANCE = 0.002


def fail(message):
    print(f"power by unit: FAIL, {message}")
    sys.exit(1)


def open_report(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_groups(path):
    groups = {}
    with open_report(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in ("Macro", "Pad", "Total"):
                try:
                    groups[fields[0]] = float(fields[4])
                except ValueError:
                    fail(f"unparsed power line in {path}: {line.strip()}")
    for group in ("Macro", "Pad", "Total"):
        if group not in groups:
            fail(f"no {group} line in {path}")
    return groups


def read_instances(path):
    power = {}
    header = 0
    with open_report(path) as report:
        for line in report:
            fields = line.split()
            if header < 3:
                header += 1
                continue
            if len(fields) != 5:
                fail(f"unparsed line in {path}: {line.strip()}")
            try:
                power[fields[4]] = float(fields[3])
            except ValueError:
                fail(f"unparsed line in {path}: {line.strip()}")
    if not power:
        fail(f"no instances in {path}")
    return power


def read_cells(path):
    cells = {}
    with open_report(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) < 4 or fields[2] != "out" or "in" not in fields[3:]:
                fail(f"unparsed line in {path}: {line.strip()}")
            split = fields.index("in", 3)
            cells[fields[0]] = (fields[1], fields[3:split], fields[split + 1:])
    if not cells:
        fail(f"no cells in {path}")
    return cells


def unit_of(name):
    """Unit of an instance named inside a unit of the core."""
    parts = name.replace("\\", "").split(".")
    if parts[0] != CORE or len(parts) < 3:
        return None
    return parts[1]


def group_of(name, master):
    if master.startswith("RM_IHPSG13"):
        return SRAMS
    if master.startswith("sg13g2_IOPad"):
        return PADS
    if master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
        return CLOCK_GATES
    if name.startswith(("clkbuf_", "clkload")):
        return CLOCK_TREE
    return None


def assign_units(cells):
    """Unit of each cell: its own name, else the unit that most of its loads
    have, else that of its drivers."""
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (_, outputs, inputs) in cells.items():
        for net in outputs:
            drivers[net].append(name)
        for net in inputs:
            loads[net].append(name)

    units = {}
    sources = {}
    for name in cells:
        unit = unit_of(name)
        if unit is not None:
            units[name] = unit
            sources[name] = "name"

    # Clock tree cells and unnamed clock gates pass no unit along, since
    # their loads span every unit.
    def passes_unit(name):
        return group_of(name, cells[name][0]) not in (CLOCK_TREE, CLOCK_GATES)

    def neighbours(name, source):
        _, outputs, inputs = cells[name]
        if source == "loads":
            return [cell for net in outputs for cell in loads[net]]
        return [cell for net in inputs for cell in drivers[net]]

    for source in ("loads", "drivers"):
        while True:
            found = {}
            for name in cells:
                if name in units:
                    continue
                votes = collections.Counter(units[cell] for cell in neighbours(name, source)
                                            if cell in units and passes_unit(cell))
                if votes:
                    found[name] = max(sorted(votes), key=votes.get)
            if not found:
                break
            units.update(found)
            sources.update(dict.fromkeys(found, source))
    return units, sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--stage", required=True)
    arguments = parser.parse_args()

    cells = read_cells(arguments.cells)
    units, sources = assign_units(cells)
    table = collections.defaultdict(dict)
    counts = collections.Counter()
    # Fill, tap, decap and antenna cells and bond pads drive no net and are
    # not counted.
    for name, (master, outputs, _) in cells.items():
        if outputs or group_of(name, master):
            counts[group_of(name, master) or units.get(name, NO_UNIT)] += 1

    for run in arguments.runs:
        groups = read_groups(f"{arguments.power_dir}/{run}.rpt")
        power = read_instances(f"{arguments.power_dir}/{run}.instances")
        missing = [name for name, (master, outputs, _) in cells.items()
                   if (outputs or group_of(name, master)) and name not in power]
        if missing:
            fail(f"{len(missing)} cells are not in the {run} run's instance report, such as {missing[0]}")
        sums = collections.Counter()
        for name, watts in power.items():
            if name not in cells:
                if watts > 0.0:
                    fail(f"{name} draws power in the {run} run but is not in {arguments.cells}")
                continue
            master = cells[name][0]
            sums[group_of(name, master) or units.get(name, NO_UNIT)] += watts

        # The split must add up to the groups of the same power run.
        standard_cells = sum(watts for group, watts in sums.items() if group not in (SRAMS, PADS))
        for label, found, expected in ((SRAMS, sums[SRAMS], groups["Macro"]),
                                       (PADS, sums[PADS], groups["Pad"]),
                                       ("standard cells", standard_cells,
                                        groups["Total"] - groups["Macro"] - groups["Pad"])):
            if abs(found - expected) > GROUP_TOLERANCE * max(expected, 1e-6):
                fail(f"{label} add up to {found * 1e3:.3f} mW in the {run} run, the report gives {expected * 1e3:.3f} mW")
        sums["standard cells"] = standard_cells
        sums["total"] = groups["Total"]
        table[run] = sums

    first = arguments.runs[0]
    fixed = (CLOCK_TREE, CLOCK_GATES, NO_UNIT)
    groups = set(counts) | {group for sums in table.values() for group, watts in sums.items() if watts}
    groups -= {SRAMS, PADS, "standard cells", "total"}
    rows = sorted((group for group in groups if group not in fixed), key=lambda group: -table[first][group])
    rows += [group for group in fixed if group in groups]

    print(f"power by unit at the typical corner, {arguments.stage}")
    print(f"{'unit (mW)':<22}{'cells':>8}" + "".join(f"{run:>12}" for run in arguments.runs))
    for group in rows + ["standard cells", SRAMS, PADS, "total"]:
        count = f"{counts[group]:>8}" if group in counts else " " * 8
        print(f"{group:<22}{count}" + "".join(f"{table[run][group] * 1e3:>12.2f}" for run in arguments.runs))
    origins = collections.Counter(sources.get(name, "nothing") for name, (master, outputs, _) in cells.items()
                                  if group_of(name, master) is None and outputs)
    print("unit of the other standard cells from their "
          + ", ".join(f"{origin} {origins[origin]}" for origin in ("name", "loads", "drivers", "nothing")))


if __name__ == "__main__":
    main()
