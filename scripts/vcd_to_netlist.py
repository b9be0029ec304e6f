#!/usr/bin/env python3
"""Activity window of an RTL dump, renamed for the chip's netlist"""

import argparse
import re
import sys

KEPT_TYPES = {"wire", "reg", "logic", "bit", "tri", "supply0", "supply1"}
UNIT_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def netlist_name(path, name, partition, cell):
    """Returns the scope and name of a signal in the netlist, or None"""
    # Partition copies keep their own module in the netlist, everything else is flattened
    group = []
    if len(path) >= 2 and path[0] == "u_core" and partition.fullmatch(path[1]):
        group, path = ["u_core." + path[1]], path[2:]

    # Give a kit cell's ports to its pins, and drop what lies inside its model
    for depth, level in enumerate(path):
        if cell.fullmatch(level):
            if depth != len(path) - 1:
                return None
            return group + [".".join(path)], name
    return group, ".".join(path + [name])


def read_header(stream, scope, partition, cell):
    signals = {}
    stack = []
    timescale_ps = 1.0
    text = []
    for line in stream:
        text.append(line)
        if "$end" not in line:
            continue
        words = " ".join(text).split()
        text = []
        if not words:
            continue
        keyword = words[0]
        if keyword == "$timescale":
            match = re.match(r"(\d+)\s*(\w+)", "".join(words[1:-1]))
            timescale_ps = int(match.group(1)) * UNIT_PS[match.group(2)]
        elif keyword == "$scope":
            stack.append(words[2])
        elif keyword == "$upscope":
            stack.pop()
        elif keyword == "$var":
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            bits = words[5] if len(words) > 6 and words[5].startswith("[") else ""
            if kind not in KEPT_TYPES or stack[: len(scope)] != scope:
                continue
            renamed = netlist_name(stack[len(scope):], name, partition, cell)
            if renamed:
                signals.setdefault(code, []).append((tuple(renamed[0]), renamed[1], width, bits))
        elif keyword == "$enddefinitions":
            return signals, timescale_ps
    sys.exit("vcd_to_netlist: the dump has no end of definitions")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("output")
    parser.add_argument("--scope", default="mrc_tb.dut")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--partition", default=r"u_branch\d+")
    parser.add_argument("--cell", default=r"u_cell|u_macro")
    args = parser.parse_args()
    if args.to_ns <= args.from_ns:
        sys.exit("vcd_to_netlist: empty window")

    with open(args.dump) as stream:
        signals, timescale_ps = read_header(stream, args.scope.split("."), re.compile(args.partition),
                                             re.compile(args.cell))
        if not signals:
            sys.exit(f"vcd_to_netlist: nothing under {args.scope}")
        start = round(args.from_ns * 1000 / timescale_ps)
        stop = round(args.to_ns * 1000 / timescale_ps)

        # Collect the values at the window's start and the changes inside it
        values = {}
        changes = []
        now = 0
        for line in stream:
            if not line or line[0] in "$\n":
                continue
            if line[0] == "#":
                now = int(line[1:])
                if now > stop:
                    break
                if now > start:
                    changes.append(f"#{now - start}\n")
                continue
            if line[0] in "bB":
                value, code = line[1:].split()
                value = "b" + value + " "
            elif line[0] in "rR":
                continue
            else:
                value, code = line[0], line[1:].strip()
            if code not in signals:
                continue
            if now <= start:
                values[code] = value
            else:
                changes.append(value + code + "\n")
        if now < stop:
            sys.exit(f"vcd_to_netlist: the dump ends at {now * timescale_ps / 1000:.1f} ns, before the window")

    # Write the window with a scope for each partition copy and cell
    groups = {}
    for code, entries in signals.items():
        for group, flat, width, bits in entries:
            groups.setdefault(group, []).append((code, flat, width, bits))
    with open(args.output, "w") as out:
        out.write(f"$timescale {int(timescale_ps)} ps $end\n$scope module dut $end\n")
        for group in sorted(groups):
            for level in group:
                out.write(f"$scope module {level} $end\n")
            for code, flat, width, bits in groups[group]:
                out.write(f"$var wire {width} {code} {flat} {bits} $end\n")
            out.write("$upscope $end\n" * len(group))
        out.write("$upscope $end\n$enddefinitions $end\n#0\n$dumpvars\n")
        for code, value in values.items():
            out.write(value + code + "\n")
        out.write("$end\n")
        out.writelines(changes)
        out.write(f"#{stop - start}\n")

    count = sum(len(entries) for entries in signals.values())
    print(f"vcd_to_netlist: {count} signals, {args.from_ns:.1f} to {args.to_ns:.1f} ns, {len(changes)} lines of changes")


if __name__ == "__main__":
    main()
