#!/usr/bin/env python3
"""Check a netlist with power pins against the same netlist without them

The hand-off carries both netlists of each level, written from one routed database.
This check reads the power and ground pins of every master from its LEF and fails
unless:

- both netlists hold the same instances of the same masters,
- every signal pin of every instance has the same connection in both,
- in the netlist with power pins, every power pin of every instance is connected to one
  of the power nets given and every ground pin to one of the ground nets, and no signal
  net reaches a power or ground pin,
- each given supply net connects at least one pin.

A master that no LEF describes, or a statement that the parser does not understand,
fails the check.
"""

import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


def lef_supply_pins(paths):
    """Power and ground pin names of every macro in the LEF files"""
    supplies = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                supplies.setdefault(macro, {})
            elif words[0] == "PIN" and macro and len(words) > 1:
                pin = words[1]
            elif words[0] == "USE" and macro and pin and len(words) > 1:
                use = words[1].rstrip(";")
                if use in ("POWER", "GROUND"):
                    supplies[macro][pin] = use
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif macro and words[1] == macro:
                    macro = None
    return supplies


def split_statements(text):
    """Statements of the one module in a structural netlist"""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise ValueError(f"{len(modules)} modules, expected 1")
    body = modules[0]
    header_end = body.index(";")
    return body[header_end + 1:].split(";")


def name_token(text, position):
    """An identifier or escaped identifier at position, and where it ends"""
    if text[position] == "\\":
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[position:end], end
    match = re.compile(r"[A-Za-z_][\w$]*").match(text, position)
    if not match:
        raise ValueError(f"no name at '{text[position:position + 40]}'")
    return match.group(0), match.end()


def parse_instance(statement):
    """Master, instance name and pin connections of one instance statement"""
    text = statement.strip()
    master, position = name_token(text, 0)
    while text[position].isspace():
        position += 1
    name, position = name_token(text, position)
    rest = text[position:].strip()
    if not rest.startswith("(") or not rest.endswith(")"):
        raise ValueError(f"instance {name} has no pin list")
    rest = rest[1:-1]
    pins = {}
    position = 0
    while True:
        dot = rest.find(".", position)
        if dot < 0:
            break
        pin, position = name_token(rest, dot + 1)
        while rest[position].isspace():
            position += 1
        if rest[position] != "(":
            raise ValueError(f"pin {pin} of {name} has no connection")
        depth = 0
        start = position
        while True:
            char = rest[position]
            if char == "\\":
                while not rest[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        pins[pin] = " ".join(rest[start + 1:position].split())
        position += 1
    return master, name, pins


def read_netlist(path):
    instances = {}
    for statement in split_statements(open(path).read()):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        master, name, pins = parse_instance(statement)
        if name in instances:
            raise ValueError(f"instance {name} appears twice")
        instances[name] = (master, pins)
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist without power pins")
    parser.add_argument("--pg", required=True, help="netlist with power pins")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", nargs="+", required=True, help="nets allowed on power pins")
    parser.add_argument("--ground", nargs="+", required=True, help="nets allowed on ground pins")
    args = parser.parse_args()

    label = f"check_pg_netlist: {args.pg}"
    try:
        supplies = lef_supply_pins(args.lef)
        plain = read_netlist(args.netlist)
        powered = read_netlist(args.pg)
    except (OSError, ValueError, IndexError) as error:
        print(f"{label}: FAIL, cannot read: {error}")
        return 1

    errors = []
    if set(plain) != set(powered):
        only_plain = sorted(set(plain) - set(powered))
        only_pg = sorted(set(powered) - set(plain))
        errors.append(f"instances differ: {len(only_plain)} only without power pins ({only_plain[:3]}), "
                      f"{len(only_pg)} only with them ({only_pg[:3]})")
    supply_nets = set(args.power) | set(args.ground)
    net_use = Counter()
    pins_checked = 0
    for name in sorted(set(plain) & set(powered)):
        master, plain_pins = plain[name]
        pg_master, pg_pins = powered[name]
        if master != pg_master:
            errors.append(f"{name} is {master} without power pins and {pg_master} with them")
            continue
        if master not in supplies:
            errors.append(f"{name}: no LEF describes {master}")
            continue
        master_supplies = {pin.lstrip("\\"): use for pin, use in supplies[master].items()}
        for pin, net in pg_pins.items():
            use = master_supplies.get(pin.lstrip("\\"))
            if use is None:
                if plain_pins.get(pin) != net:
                    errors.append(f"{name}.{pin} is '{net}' with power pins and '{plain_pins.get(pin)}' without")
                elif net in supply_nets:
                    errors.append(f"{name}.{pin}, a signal pin, is on supply net {net}")
                continue
            pins_checked += 1
            allowed = args.power if use == "POWER" else args.ground
            if net not in allowed:
                errors.append(f"{name}.{pin} ({use.lower()}) is on '{net}', not on {' or '.join(allowed)}")
            net_use[net] += 1
        missing = [pin for pin in master_supplies if pin not in {p.lstrip("\\") for p in pg_pins}]
        if missing:
            errors.append(f"{name} ({master}) leaves its supply pins {missing} unconnected")
        extra = [pin for pin in plain_pins if pin not in pg_pins]
        if extra:
            errors.append(f"{name} loses its pins {extra} with power pins")
    for net in sorted(supply_nets):
        if net_use[net] == 0:
            errors.append(f"supply net {net} reaches no pin")

    if errors:
        for error in errors[:20]:
            print(f"{label}: {error}")
        if len(errors) > 20:
            print(f"{label}: and {len(errors) - 20} more")
        print(f"{label}: FAIL, {len(errors)} faults")
        return 1
    uses = ", ".join(f"{net} {net_use[net]}" for net in sorted(supply_nets))
    print(f"{label}: PASS, {len(powered)} instances, {pins_checked} supply pins ({uses})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
