#!/usr/bin/env python3
"""Standard-cell power ratios and SRAM access duty from the power runs."""

import argparse
import re
import sys

VIRUS_MIN = 1.3
IDLE_MAX = 0.15
ANNOTATED_MIN = 0.95


def fail(message):
    print(f"power: FAIL, {message}")
    sys.exit(1)


def read_power(path):
    groups = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("vcd", "unannotated"):
                groups[fields[0]] = int(fields[1])
            if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                try:
                    groups[fields[0]] = float(fields[4])
                except ValueError:
                    fail(f"unparsed power line in {path}: {line.strip()}")
    for group in ("Total", "Macro", "Pad"):
        if group not in groups:
            fail(f"no {group} line in {path}")
    # A dump that does not match the netlist leaves most pins to propagation.
    if "vcd" not in groups:
        fail(f"no activity annotation in {path}")
    pins = groups["vcd"] + groups.get("unannotated", 0)
    if groups["vcd"] < ANNOTATED_MIN * pins:
        fail(f"the dump gives the activity of only {groups['vcd']} of {pins} pins in {path}")
    groups["Cells"] = groups["Total"] - groups["Macro"] - groups["Pad"]
    groups["pins"] = pins
    return groups


def read_sram_pins(path):
    pins = {}
    with open(path) as report:
        for line in report:
            if line.startswith("sram_pin "):
                _, instance, pin, net = line.split()
                pins[(instance, pin)] = net.replace("\\", "")
    if not pins:
        fail(f"no SRAM pins in {path}")
    return pins


def count_accesses(vcd_path, pins, scope):
    """Rising edges of each SRAM port clock with the port enabled and
    reading or writing, against rising edges of core_clk."""
    wanted = {net for net in pins.values()} | {"core_clk"}
    ids = {}
    scopes = []
    with open(vcd_path) as vcd:
        for line in vcd:
            if line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var"):
                fields = line.split()
                name = fields[4].lstrip("\\")
                if ".".join(scopes) == scope and name in wanted and fields[2] == "1":
                    ids.setdefault(fields[3], []).append(name)
            elif line.startswith("$enddefinitions"):
                break
        missing = wanted - {name for names in ids.values() for name in names}
        if missing:
            fail(f"{len(missing)} nets not in the dump, such as {sorted(missing)[0]}")

        value = {}
        ports = {}
        for (instance, pin), net in pins.items():
            ports.setdefault((instance, pin[0]), {})[pin[2:]] = net
        clocks = {}
        for port, nets in ports.items():
            if not {"CLK", "MEN"} <= nets.keys():
                fail(f"port {port[1]} of {port[0]} lacks a clock or enable net")
            clocks.setdefault(nets["CLK"], []).append(port)
        accesses = {port: 0 for port in ports}
        cycles = 0
        pending = {}

        def settle():
            nonlocal cycles
            # Zero-delay netlist: what a clock edge samples is the state
            # before the time step in which it rises.
            for name, new in pending.items():
                if value.get(name) == "0" and new == "1":
                    if name == "core_clk":
                        cycles += 1
                    for port in clocks.get(name, []):
                        nets = ports[port]
                        enabled = value.get(nets["MEN"]) == "1"
                        moving = any(value.get(nets[kind]) == "1" for kind in ("REN", "WEN") if kind in nets)
                        if enabled and moving:
                            accesses[port] += 1
            value.update(pending)
            pending.clear()

        for line in vcd:
            if line.startswith("#"):
                settle()
            elif line[0] in "01xzXZ" and line[1:].strip() in ids:
                for name in ids[line[1:].strip()]:
                    pending[name] = line[0].lower()
        settle()
    if cycles == 0:
        fail("core_clk does not toggle in the dump")
    return cycles, accesses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sustained", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--virus", required=True)
    parser.add_argument("--virus-vcd", required=True)
    parser.add_argument("--scope", default="huacho_ccf_tb.dut")
    parser.add_argument("--stage", required=True)
    arguments = parser.parse_args()

    runs = {name: read_power(getattr(arguments, name)) for name in ("sustained", "idle", "virus")}
    print(f"power at the typical corner, {arguments.stage}")
    print(f"{'run':<10}{'cells mW':>10}{'sequential':>12}{'combinational':>15}{'clock':>8}{'macros':>8}{'pads':>8}")
    for name, groups in runs.items():
        print(f"{name:<10}{groups['Cells'] * 1e3:>10.2f}{groups['Sequential'] * 1e3:>12.2f}"
              f"{groups['Combinational'] * 1e3:>15.2f}{groups['Clock'] * 1e3:>8.2f}"
              f"{groups['Macro'] * 1e3:>8.2f}{groups['Pad'] * 1e3:>8.2f}")

    print(f"activity from the dump on {runs['virus']['vcd']} of {runs['virus']['pins']} pins in the virus run")

    sustained = runs["sustained"]["Cells"]
    if sustained <= 0.0:
        fail("no standard-cell power in the sustained run")
    virus_ratio = runs["virus"]["Cells"] / sustained
    idle_ratio = runs["idle"]["Cells"] / sustained

    cycles, accesses = count_accesses(arguments.virus_vcd, read_sram_pins(arguments.virus), arguments.scope)
    print(f"SRAM access duty in the virus run, {cycles} core cycles")
    for (instance, port), count in sorted(accesses.items()):
        print(f"  {instance} port {port}: {count} accesses, duty {count / cycles:.3f}")

    misses = []
    if virus_ratio < VIRUS_MIN:
        misses.append(f"virus ratio {virus_ratio:.2f} below {VIRUS_MIN}")
    if idle_ratio > IDLE_MAX:
        misses.append(f"idle ratio {idle_ratio:.3f} above {IDLE_MAX}")
    print(f"virus ratio {virus_ratio:.2f} (at least {VIRUS_MIN}), idle ratio {idle_ratio:.3f} (at most {IDLE_MAX})")
    if misses:
        fail(", ".join(misses))
    print("power: PASS")


if __name__ == "__main__":
    main()
