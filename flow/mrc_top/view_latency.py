#!/usr/bin/env python3
"""Partition view with an assumed clock latency"""

import argparse
import re
import sys

EDGE_TYPES = {"rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path"}
SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}


def shift_values(line, offset):
    def shift(match):
        numbers = [float(value) + offset for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.5f}" for value in numbers) + '"'
    return re.sub(r'"([-0-9.,eE+ ]+)"', shift, line)


def timing_blocks(lines):
    """Yields (start, end) line ranges of every timing() group"""
    index = 0
    while index < len(lines):
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
            depth = 0
            for end in range(index, len(lines)):
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
            yield index, end
            index = end
        index += 1


def block_field(lines, name):
    for line in lines:
        match = re.match(rf'\s*{name}\s*:\s*"?([A-Za-z0-9_\[\]]+)"?\s*;', line)
        if match:
            return match.group(1)
    return None


def owner_pin(lines, row):
    """Name of the pin group that holds a line"""
    for index in range(row, -1, -1):
        match = re.match(r'\s*pin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)', lines[index])
        if match:
            return match.group(1)
    return None


def templates(lines):
    """Index values of each lookup table template"""
    found = {}
    name = None
    for line in lines:
        match = re.match(r"\s*lu_table_template\s*\(\s*(\w+)\s*\)", line)
        if match:
            name = match.group(1)
        match = re.match(r'\s*index_1\s*\(\s*"([^"]*)"', line)
        if match and name:
            found[name] = [float(value) for value in match.group(1).split(",")]
            name = None
    return found


def clock_tree_latency(lines, clock, slew):
    """max_clock_tree_path of the clock pin at a clock slew, 0 if the view has none"""
    indexes = templates(lines)
    for start, end in timing_blocks(lines):
        block = lines[start:end + 1]
        if block_field(block, "timing_type") != "max_clock_tree_path" or owner_pin(lines, start) != clock:
            continue
        for row, line in enumerate(block):
            match = re.match(r"\s*cell_rise\s*\(\s*(\w+)\s*\)", line)
            if not match:
                continue
            text = "".join(block[row + 1:row + 3])
            values = [float(value) for value in re.search(r'values\("([^"]*)"', text).group(1).split(",")]
            axis = indexes.get(match.group(1), [0.0])
            if len(values) == 1:
                return values[0]
            for low, high, below, above in zip(axis, axis[1:], values, values[1:]):
                if slew <= high:
                    return below + (above - below) * (max(slew, low) - low) / (high - low)
            return values[-1]
    return 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--latency", type=float, help="ns inside the partition")
    parser.add_argument("--report", action="store_true", help="print the view's latency and stop")
    parser.add_argument("--slew", type=float, default=0.05, help="clock slew at the pin, ns")
    args = parser.parse_args()

    with open(args.input) as handle:
        lines = handle.read().split("\n")

    if args.report:
        print(f"{clock_tree_latency(lines, args.clock, args.slew):.3f}")
        return 0
    if args.output is None or args.latency is None:
        parser.error("give an output file and --latency")

    # keep a view that already carries its tree
    found = clock_tree_latency(lines, args.clock, args.slew)
    if found > 0.0:
        print(f"view_latency: {args.input} has {found:.3f} ns on {args.clock}, copied as it is")
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines))
        return 0

    # shift every arc that counts from the clock pin
    shifted = 0
    for start, end in timing_blocks(lines):
        block = lines[start:end + 1]
        kind = block_field(block, "timing_type")
        related = block_field(block, "related_pin")
        if kind in {"min_clock_tree_path", "max_clock_tree_path"}:
            # these sit in the clock pin's own group, which names no related pin
            owner = next((lines[row] for row in range(start, -1, -1) if re.match(r'\s*pin\s*\(', lines[row])), "")
            if f'"{args.clock}"' not in owner and f"({args.clock})" not in owner:
                continue
        elif related != args.clock:
            continue
        if kind in EDGE_TYPES:
            offset, tables = args.latency, DELAY_TABLES
        elif kind in SETUP_TYPES:
            offset, tables = -args.latency, CONSTRAINT_TABLES
        elif kind in HOLD_TYPES:
            offset, tables = args.latency, CONSTRAINT_TABLES
        else:
            continue
        table = None
        in_values = False
        for row in range(start, end + 1):
            match = re.match(r"\s*([a-z_]+)\s*\(", lines[row])
            if match and match.group(1) != "values":
                table = match.group(1)
            if "values(" in lines[row]:
                in_values = True
            if in_values and table in tables:
                lines[row] = shift_values(lines[row], offset)
            if in_values and ");" in lines[row]:
                in_values = False
        shifted += 1

    if not shifted:
        print(f"view_latency: no arc of {args.clock} in {args.input}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"view_latency: {shifted} arcs of {args.clock} moved by {args.latency:.3f} ns in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
