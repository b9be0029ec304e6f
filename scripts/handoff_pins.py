#!/usr/bin/env python3
"""Pad list of the chip from its routed DEF"""

import argparse
import csv
import re
import sys

BOND_PREFIX = "IO_BOND_"


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--bond-size-um", type=float, default=70.0)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]

    # pad cells and their bond pads
    masters = {}
    bonds = {}
    for item in statements(text, "COMPONENTS"):
        fields = item.split()
        name, master = fields[1], fields[2]
        if master == "bondpad_70x70":
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", item)
            half = args.bond_size_um / 2
            centre = (float(place.group(1)) / units + half, float(place.group(2)) / units + half)
            bonds[centre] = name[len(BOND_PREFIX):]
        elif master.startswith("sg13g2_IOPad"):
            masters[name.replace("\\", "")] = master

    # ports sit at the centres of their bond pads, supplies with one port a pad
    signal_of = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        net = re.search(r"\+ NET (\S+)", item).group(1)
        for x, y in re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", item):
            centre = (float(x) / units, float(y) / units)
            if centre not in bonds:
                raise ValueError(f"port {name} at {centre} is on no bond pad")
            signal_of[bonds[centre]] = net

    rows = []
    for centre, pad in bonds.items():
        if pad not in signal_of:
            raise ValueError(f"bond pad of {pad} carries no port")
        if pad not in masters:
            raise ValueError(f"bond pad {pad} has no pad cell")
        x, y = centre
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(gaps, key=gaps.get)
        along = y if edge in ("west", "east") else x
        rows.append((edge, along, signal_of[pad], masters[pad], pad, x, y))

    # west and east from south to north, north and south from west to east
    order = {"south": 0, "west": 1, "north": 2, "east": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    counts = {}
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "position", "pin", "pad_cell", "instance", "bond_x_um", "bond_y_um"])
        for edge, _, pin, master, pad, x, y in rows:
            counts[edge] = counts.get(edge, 0) + 1
            writer.writerow([edge, counts[edge], pin, master, pad, f"{x:.1f}", f"{y:.1f}"])
    print("handoff_pins: " + ", ".join(f"{counts.get(edge, 0)} {edge}" for edge in order) + f" in {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print(f"handoff_pins: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
