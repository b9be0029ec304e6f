#!/usr/bin/env python3
"""Partition SDF for one instance, with the chip's wires into its input pins folded in

The chip's SDF gives each wire from a top driver to a partition instance's pin as an
INTERCONNECT to that pin, which the simulator can't apply at a module port. This script
adds that wire's delay to every INTERCONNECT of the partition's SDF that starts at the same
port, so that the partition's own wires from its ports carry both, and writes the result for
that instance. It fails when a chip wire into the instance finds no partition wire to fold
into, or when a line that names the instance can't be read.
"""

import argparse
import re
import sys

WIRE = re.compile(r"^(\s*)\(INTERCONNECT (\S+) (\S+) (\([^()]*\)) (\([^()]*\))\)\s*$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def triple(text):
    """'(a:b:c)' or '(a::c)' as three values, None where empty"""
    inner = text.strip("()")
    parts = inner.split(":")
    if len(parts) == 1:
        parts = parts * 3
    if len(parts) != 3:
        raise ValueError(f"cannot read the delay '{text}'")
    return [float(part) if part else None for part in parts]


def add(text, extra):
    values = triple(text)
    summed = []
    for value, more in zip(values, extra):
        if value is None:
            summed.append("")
        else:
            summed.append(f"{value + (more if more is not None else 0.0):.4f}")
    return "(" + ":".join(summed) + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-sdf", required=True)
    parser.add_argument("--branch-sdf", required=True)
    parser.add_argument("--instance", required=True, help="the partition instance as the chip's SDF names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Chip wires into the instance's pins
    into = {}
    prefix = args.instance + "/"
    for number, line in enumerate(open(args.top_sdf), start=1):
        if "INTERCONNECT" not in line or prefix not in unescape(line):
            continue
        match = WIRE.match(line)
        if not match:
            sys.exit(f"fold_port_wires: FAIL, line {number} of {args.top_sdf} is not a wire: {line.strip()[:120]}")
        destination = unescape(match.group(3))
        if not destination.startswith(prefix):
            continue
        port = destination[len(prefix):]
        if port in into:
            sys.exit(f"fold_port_wires: FAIL, two chip wires end at {destination}")
        into[port] = (triple(match.group(4)), triple(match.group(5)))

    # Partition wires from those ports
    folded = set()
    with open(args.out, "w") as out:
        for line in open(args.branch_sdf):
            match = WIRE.match(line) if "INTERCONNECT" in line else None
            if match and "/" not in match.group(2) and unescape(match.group(2)) in into:
                port = unescape(match.group(2))
                rise, fall = into[port]
                line = (f"{match.group(1)}(INTERCONNECT {match.group(2)} {match.group(3)} "
                        f"{add(match.group(4), rise)} {add(match.group(5), fall)})\n")
                folded.add(port)
            out.write(line)

    missing = sorted(set(into) - folded)
    if missing:
        sys.exit(f"fold_port_wires: FAIL, {len(missing)} chip wires into {args.instance} have no partition wire, "
                 f"first {missing[0]}")
    print(f"fold_port_wires: {len(folded)} chip wires into {args.instance} folded into {args.out}")


if __name__ == "__main__":
    main()
