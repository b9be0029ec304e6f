#!/usr/bin/env python3
"""Chip floorplan check: partitions, channels, die and pads"""

import argparse
import re
import sys

# Partition array of the specification, section Floorplan
PARTITIONS = {
    "u_core.u_branch0": ("north", "west", "R0"),
    "u_core.u_branch1": ("south", "west", "MX"),
    "u_core.u_branch2": ("north", "east", "MY"),
    "u_core.u_branch3": ("south", "east", "R180"),
}
DEF_ORIENTATION = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# Pads of each edge, section Die and pads
EDGES = {
    "south": (r"core_clk|rst_n|test_mode|scan_en|scan_in_\d+|scan_out_\d+", 20, 4),
    "west": (r"lane_(clk|frame)[01]|lane_data[01]_\d+", 28, 8),
    "east": (r"lane_(clk|frame)[23]|lane_data[23]_\d+", 28, 8),
    "north": (r"out_clk|out_valid|out_data_\d+", 10, 8),
}
SUPPLY_PADS = r"(vdd|vss|iovdd|iovss)_\w+"

# Partition outline of the specification, section Floorplan: cells and SRAMs
# at 52% of the core after routing, one point either way, about 1 wide by 1.5 high
PARTITION_UTILIZATION_PCT = (51.0, 53.0)
PARTITION_ASPECT = (1.4, 1.6)
FILL_PREFIX = "sg13g2_fill_"


def item(name, value, limit, sense, note=""):
    print(f"check-item {name} {value:.3f} {limit} {sense} {note}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if (len(words) >= 2 and words[0] == "MACRO") or (len(words) == 2 and words[0] == "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    die = None
    units = 1000.0
    components = []
    in_components = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    text = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            die = [number / units for number in numbers[:4]]
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            break
        elif in_components:
            text += " " + line.strip()
            if text.rstrip().endswith(";"):
                match = pattern.search(text)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
                text = ""
    if die is None:
        sys.exit(f"check_chip_floorplan: {path} has no DIEAREA")
    return die, components


def read_partition(path, sizes):
    """Core box from the rows and the area of cells and macros, fill excluded"""
    units = 1000.0
    rows = []
    area = 0.0
    text = ""
    in_components = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)")
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "ROW":
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            rows.append((x / units, y / units, (x + count * step) / units, words[2]))
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            break
        elif in_components:
            text += " " + line.strip()
            if text.rstrip().endswith(";"):
                match = pattern.search(text)
                text = ""
                if not match:
                    continue
                master = match.group(2)
                if master not in sizes:
                    sys.exit(f"check_chip_floorplan: no LEF size for {master} in {path}")
                if master.startswith(FILL_PREFIX):
                    continue
                width, height = sizes[master]
                area += width * height
    if not rows:
        sys.exit(f"check_chip_floorplan: {path} has no rows")
    site = rows[0][3]
    if site not in sizes:
        sys.exit(f"check_chip_floorplan: no LEF size for site {site}")
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[1] for row in rows) + sizes[site][1])
    return core, area


def box(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if DEF_ORIENTATION.get(orient, "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--channel-um", type=float, default=60.0)
    parser.add_argument("--ring-um", type=float, default=320.0)
    parser.add_argument("--pad-pitch-um", type=float, default=80.0)
    parser.add_argument("--die-um", type=float, nargs=2, default=[2715.0, 3938.0])
    parser.add_argument("--die-area-um2", type=float, default=10.9e6)
    parser.add_argument("--partition-def", help="routed partition, for its utilization and aspect")
    parser.add_argument("--partition-lef", nargs="*", default=[], help="views of the partition's cells and SRAMs")
    parser.add_argument("--partition-stage", default="routed", help="placed or routed, for the report")
    parser.add_argument("--die-tolerance-pct", type=float, default=2.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_file)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report = open(args.report, "w")
    report.write(f"die {die_width:.2f} x {die_height:.2f} um from {args.def_file}\n")
    print(f"check_chip_floorplan: die {die_width:.2f} x {die_height:.2f} um, {len(components)} components")

    # Die against the plan
    for axis, size, plan in (("width", die_width, args.die_um[0]), ("height", die_height, args.die_um[1])):
        item(f"die_{axis}_um", size, f"{plan * (1 + args.die_tolerance_pct / 100):.1f}", "max",
             f"um, planned {plan:g}")
    item("die_area_um2", die_width * die_height, f"{args.die_area_um2:.0f}", "max", "um2")

    # Routed partition: utilization and aspect of its core
    if args.partition_def:
        core, area = read_partition(args.partition_def, read_sizes(args.partition_lef))
        core_width, core_height = core[2] - core[0], core[3] - core[1]
        utilization = 100 * area / (core_width * core_height)
        aspect = core_height / core_width
        report.write(f"partition core {core_width:.2f} x {core_height:.2f} um, {args.partition_stage} cells and SRAMs {area:.0f} um2, "
                     f"utilization {utilization:.2f}%, aspect {aspect:.3f}, from {args.partition_def}\n")
        item("partition/utilization_pct_low", utilization, PARTITION_UTILIZATION_PCT[0], "min", "% of the core, " + args.partition_stage)
        item("partition/utilization_pct_high", utilization, PARTITION_UTILIZATION_PCT[1], "max", "% of the core, " + args.partition_stage)
        item("partition/aspect_low", aspect, PARTITION_ASPECT[0], "min", "core height over width")
        item("partition/aspect_high", aspect, PARTITION_ASPECT[1], "max", "core height over width")

    # Partitions: quadrant and orientation
    boxes = {}
    center_x, center_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    by_name = {component[0]: component for component in components}
    for name, (row, column, orientation) in PARTITIONS.items():
        component = by_name.get(name)
        if component is None:
            item(f"partition/{name}", 0, 1, "min", "missing from the DEF")
            continue
        if component[1] not in sizes:
            sys.exit(f"check_chip_floorplan: no LEF size for {component[1]}")
        boxes[name] = box(component, sizes)
        low_x, low_y, high_x, high_y = boxes[name]
        seen_row = "north" if (low_y + high_y) / 2 > center_y else "south"
        seen_column = "east" if (low_x + high_x) / 2 > center_x else "west"
        seen = DEF_ORIENTATION.get(component[4], component[4])
        good = seen == orientation and seen_row == row and seen_column == column
        report.write(f"{name}: {seen} at ({low_x:.2f}, {low_y:.2f}) to ({high_x:.2f}, {high_y:.2f}), "
                     f"{seen_row}-{seen_column}\n")
        item(f"partition/{name}", 1 if good else 0, 1, "min",
             f"{seen} {seen_row}-{seen_column}, specified {orientation} {row}-{column}")

    # Channels between the partitions of each row, and the band between the rows
    if len(boxes) == 4:
        for row, west, east in (("north", "u_core.u_branch0", "u_core.u_branch2"),
                                ("south", "u_core.u_branch1", "u_core.u_branch3")):
            gap = boxes[east][0] - boxes[west][2]
            report.write(f"{row} row channel {gap:.2f} um\n")
            item(f"channel/{row}_row_um", gap, args.channel_um, "max", "um")
            item(f"overlap/{row}_row_um", gap, 0, "min", "um")
        for column, north, south in (("west", "u_core.u_branch0", "u_core.u_branch1"),
                                     ("east", "u_core.u_branch2", "u_core.u_branch3")):
            band = boxes[north][1] - boxes[south][3]
            report.write(f"{column} column band {band:.2f} um (the top's logic, not a plain channel)\n")
            item(f"overlap/{column}_column_um", band, 0, "min", "um")

    # Pads on each edge
    pads = {edge: [] for edge in EDGES}
    for name, master, x, y, orient in components:
        if not master.startswith("sg13g2_IOPad"):
            continue
        width, height = sizes.get(master, (args.pad_pitch_um, args.ring_um))
        distances = {"south": y - die[1], "north": die[3] - y - height, "west": x - die[0],
                     "east": die[2] - x - height}
        if orient in ("N", "FS", "S", "FN"):
            distances["north"] = die[3] - y - height
            distances["south"] = y - die[1]
            edge = "south" if distances["south"] < distances["north"] else "north"
            along = x
        else:
            edge = "west" if x - die[0] < die[2] - x else "east"
            along = y
        pad = re.sub(r"^u_pad_|\.u_cell$", "", name)
        pads[edge].append((along, pad))
    for edge, (signal_pattern, signals, supplies) in EDGES.items():
        length = die_width if edge in ("south", "north") else die_height
        sites = int((length - 2 * args.ring_um) // args.pad_pitch_um)
        names = [pad for along, pad in sorted(pads[edge])]
        seen_signals = [pad for pad in names if re.fullmatch(signal_pattern, pad)]
        seen_supplies = [pad for pad in names if re.fullmatch(SUPPLY_PADS, pad)]
        strays = [pad for pad in names if pad not in seen_signals and pad not in seen_supplies]
        report.write(f"{edge}: {len(names)} pads of {sites} sites, {len(seen_signals)} signals, "
                     f"{len(seen_supplies)} supplies; {' '.join(names)}\n")
        item(f"pads/{edge}/sites", len(names), sites, "max", f"pads on {sites} sites")
        item(f"pads/{edge}/signals", len(seen_signals), signals, "eq", "signal pads")
        item(f"pads/{edge}/supplies", len(seen_supplies), supplies, "eq", "supply pads")
        item(f"pads/{edge}/strays", len(strays), 0, "max", " ".join(strays[:6]) or "none")

        # Each lane clock pad sits amid its 13 data and frame pads
        for lane in range(4):
            group = [pad for pad in seen_signals if re.fullmatch(rf"lane_(clk|frame){lane}|lane_data{lane}_\d+", pad)]
            if f"lane_clk{lane}" not in group:
                continue
            offset = abs(group.index(f"lane_clk{lane}") - (len(group) - 1) / 2)
            item(f"pads/lane_clk{lane}/centre", offset, 0.5, "max", f"sites from the middle of {len(group)} lane pads")
    report.close()
    print("check-done")


if __name__ == "__main__":
    main()
