#!/usr/bin/env python3
"""Wire resistance and capacitance a micron of routed signal nets.

Joins the routed length of each signal net (scripts/wire_lengths.tcl) with
its total resistance and capacitance in an extracted SPEF, and prints the
distribution over the nets longer than --min-length, beside the figures of
a wire estimate file (set_wire_rc -signal) for comparison. Fails on a
missing file, an unparsed SPEF line in a net's sections, units other than
ohm and pF, or fewer than --min-nets joined nets.
"""
import argparse
import re
import statistics
import sys


def fail(message):
    print(f"wire rc: FAIL, {message}")
    sys.exit(1)


def read_spef(path):
    names = {}
    nets = {}
    section = None
    current = None
    units = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("*R_UNIT") or text.startswith("*C_UNIT"):
                parts = text.split()
                units[parts[0]] = " ".join(parts[1:])
                continue
            if text == "*NAME_MAP":
                section = "map"
                continue
            if text.startswith("*D_NET"):
                parts = text.split()
                if len(parts) != 3:
                    fail(f"{path}:{number}: unparsed *D_NET line")
                current = parts[1]
                nets[current] = [float(parts[2]), 0.0]
                section = "net"
                continue
            if text.startswith("*END"):
                section = None
                current = None
                continue
            if section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)$", text)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                section = None
            if current is None:
                continue
            if text in ("*CONN", "*CAP", "*RES"):
                section = text[1:].lower()
                continue
            if section == "res":
                parts = text.split()
                if len(parts) != 4:
                    fail(f"{path}:{number}: unparsed resistor line")
                nets[current][1] += float(parts[3])
            elif section in ("conn", "cap"):
                continue
            else:
                fail(f"{path}:{number}: line outside a known section of net {current}")
    if units.get("*R_UNIT") != "1 OHM" or units.get("*C_UNIT") != "1 PF":
        fail(f"{path}: units {units}, expected *R_UNIT 1 OHM and *C_UNIT 1 PF")
    return {names.get(key, key): value for key, value in nets.items()}


def read_estimates(path):
    """Signal wire and layer figures of a wire estimate file, in ohm and fF a micron"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = []
    number = r"([-+0-9.eE]+)"
    signal = re.search(r"^\s*set_wire_rc\s+-signal\s+-resistance\s+" + number + r"\s+-capacitance\s+" + number,
                       text, re.M)
    if not signal:
        fail(f"{path}: no set_wire_rc -signal line with resistance and capacitance")
    rows.append(("signal wire", float(signal.group(1)) * 1000.0, float(signal.group(2)) * 1000.0))
    for match in re.finditer(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+" + number
                             + r"\s+-capacitance\s+" + number, text, re.M):
        rows.append((match.group(1), float(match.group(2)) * 1000.0, float(match.group(3)) * 1000.0))
    return rows


def unescape(name):
    return name.replace("\\", "")


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--min-length", type=float, default=300.0)
    parser.add_argument("--min-nets", type=int, default=100)
    parser.add_argument("--estimates", required=True, help="wire estimate file of set_wire_rc and set_layer_rc")
    args = parser.parse_args()

    estimates = read_estimates(args.estimates)
    spef = {unescape(name): value for name, value in read_spef(args.spef).items()}
    resistance = []
    capacitance = []
    try:
        handle = open(args.lengths)
    except OSError as error:
        fail(f"cannot read {args.lengths}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 3:
                fail(f"{args.lengths}:{number}: unparsed line")
            name, length = unescape(parts[0]), float(parts[1])
            if length < args.min_length or name not in spef:
                continue
            total_c, total_r = spef[name]
            resistance.append(total_r / length)
            capacitance.append(total_c * 1000.0 / length)
    if len(resistance) < args.min_nets:
        fail(f"{len(resistance)} nets over {args.min_length:g} um joined, under {args.min_nets}")
    print(f"wire rc: {len(resistance)} signal nets over {args.min_length:g} um, routed length against the extraction")
    print("figure                   p10     median  p90")
    print(f"resistance (ohm/um)      {quantile(resistance, 0.1):.3f}   {statistics.median(resistance):.3f}   {quantile(resistance, 0.9):.3f}")
    print(f"capacitance (fF/um)      {quantile(capacitance, 0.1):.3f}   {statistics.median(capacitance):.3f}   {quantile(capacitance, 0.9):.3f}")
    print(f"estimates in {args.estimates}")
    print("wire                     ohm/um  fF/um")
    for name, resistance_um, capacitance_um in estimates:
        print(f"{name:<24} {resistance_um:.3f}   {capacitance_um:.3f}")


if __name__ == "__main__":
    main()
