#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan output back to its scan input"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
LOCKUP = re.compile(r"sg13g2_dllrq")
PASSING = re.compile(r"sg13g2_(buf|dlygate|dlygate4sd|clkbuf|inv)")
INVERTING = re.compile(r"sg13g2_inv")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c"}
CLOCK_PASSING = re.compile(r"sg13g2_(buf|clkbuf|dlygate|inv|slgcp|lgcp|mux2|IOPadIn)")

# Pads pass a signal from one pin to another
PAD_INPUT = {"sg13g2_IOPadIn": "pad", "sg13g2_IOPadOut": "c2p"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.instances = []
        self.driver = {}
        self.assigns = {}


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for body in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(body.group(1))
        module.ports = [port.strip() for port in body.group(2).split(",")]
        for statement in body.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                for name in re.sub(r"\[[^\]]*\]", "", words[1]).split(","):
                    module.directions[name.strip()] = words[0]
                continue
            if words[0] in ("wire", "reg", "supply0", "supply1"):
                continue
            if words[0] == "assign":
                left, right = (side.strip() for side in words[1].split("=", 1))
                module.assigns[left] = right
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            cell, instance, pins_text = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", pins_text.strip(), re.S):
                pins[pin.group(1)] = pin.group(2).strip()
            module.instances.append((cell, instance.lstrip("\\").strip(), pins))
        modules[module.name] = module
    return modules


def index_drivers(modules):
    for module in modules.values():
        for position, (cell, name, pins) in enumerate(module.instances):
            child = modules.get(cell)
            for pin, net in pins.items():
                if child is not None:
                    output = child.directions.get(pin) == "output"
                elif cell.startswith("sg13g2_IOPadOut"):
                    output = pin == "pad"
                else:
                    output = pin in OUTPUT_PINS
                if output and net:
                    module.driver[net] = position


def norm(net):
    return net.replace("\\", "").strip()


def is_input(module, net):
    name = re.sub(r"\[\d+\]$", "", norm(net))
    return module.directions.get(name) == "input"


def pad_input(cell, pins):
    for prefix, pin in PAD_INPUT.items():
        if cell.startswith(prefix):
            return pins.get(pin)
    return None


def trace(modules, module, net, scan_in, lockups):
    """Walks back from net to a port of module; returns (flops, port, inversions, steps)"""
    flops = []
    inversions = 0
    for _ in range(200000):
        net = module.assigns.get(net, net)
        if is_input(module, net):
            return flops, norm(net), inversions
        position = module.driver.get(net)
        if position is None:
            return flops, None, inversions
        cell, name, pins = module.instances[position]
        child = modules.get(cell)
        if child is not None:
            # Enter a partition at the port that drives this net
            port = next(pin for pin, pin_net in pins.items() if pin_net == net)
            inner, inner_port, inner_inversions = trace(modules, child, port, scan_in, lockups)
            flops += [f"{name}/{flop}" for flop in inner]
            inversions += inner_inversions
            if inner_port is None or inner_port not in pins:
                return flops, None, inversions
            net = pins[inner_port]
        elif SCAN_FLOP.match(cell):
            flops.append(name)
            net = pins["SCD"]
        elif LOCKUP.match(cell):
            lockups.append(name)
            net = pins["D"]
        elif PASSING.match(cell) and "A" in pins:
            inversions += 1 if INVERTING.match(cell) else 0
            net = pins["A"]
        elif pad_input(cell, pins):
            net = pad_input(cell, pins)
        else:
            return flops, None, inversions
    return flops, None, inversions


def clock_port(modules, module, net):
    """Returns the input port that a clock pin's net traces back to"""
    for _ in range(64):
        net = module.assigns.get(net, net)
        if is_input(module, net):
            return norm(net)
        position = module.driver.get(net)
        if position is None:
            return None
        cell, name, pins = module.instances[position]
        if not CLOCK_PASSING.match(cell):
            return None
        net = pins.get("A", pins.get("CLK", pins.get("A0", pins.get("pad"))))
        if net is None:
            return None
    return None


def scan_flops(modules, module, prefix=""):
    """Lists (flop, clock port) of every scan flop under module, through partitions"""
    found = []
    for cell, name, pins in module.instances:
        child = modules.get(cell)
        if child is not None:
            for flop, port in scan_flops(modules, child, f"{prefix}{name}/"):
                outer = pins.get(port)
                found.append((flop, clock_port(modules, module, outer) if outer else None))
        elif SCAN_FLOP.match(cell):
            found.append((prefix + name, clock_port(modules, module, pins["CLK"])))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", nargs=3, action="append", required=True, metavar=("SCAN_IN", "SCAN_OUT", "CLOCK"))
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(parse(path))
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top}")
    index_drivers(modules)
    top = modules[args.top]

    # Count the scan flops of each clock
    flops = scan_flops(modules, top)
    per_clock = {}
    for flop, port in flops:
        per_clock[port] = per_clock.get(port, 0) + 1
    chains_per_clock = {}
    for scan_in, scan_out, clock in args.chain:
        chains_per_clock[clock] = chains_per_clock.get(clock, 0) + 1

    # Trace each chain and check it
    failures = []
    plusargs = []
    on_chain = set()
    report = open(args.report, "w")
    report.write(f"{len(flops)} scan flops: " + ", ".join(f"{count} on {port}" for port, count in sorted(per_clock.items(), key=str)) + "\n")
    for index, (scan_in, scan_out, clock) in enumerate(args.chain):
        lockups = []
        chain, start, inversions = trace(modules, top, scan_out, scan_in, lockups)
        on_chain.update(chain)
        expected = per_clock.get(clock, 0) if chains_per_clock[clock] == 1 else len(chain)
        line = (f"chain {index} from {scan_in} to {scan_out} on {clock}: {len(chain)} flops, "
                f"{len(lockups)} lockup latches, {inversions} inversions, {expected} flops expected")
        print(f"scan_chains: {line}")
        report.write(line + "\n")
        if start != scan_in:
            failures.append(f"chain {index} ends at {start or 'a cell that is not on a chain'} after {len(chain)} flops, not at {scan_in}")
        if len(chain) != expected:
            failures.append(f"chain {index} holds {len(chain)} flops, but {clock} clocks {expected}")
        plusargs.append(f"+chain{index}_length={expected}")
        plusargs.append(f"+chain{index}_invert={inversions % 2}")
    strays = [flop for flop, port in flops if flop not in on_chain]
    if strays:
        failures.append(f"{len(strays)} scan flops are on no chain, such as {strays[0]}")
    for failure in failures:
        print(f"scan_chains: FAIL {failure}")
        report.write(f"FAIL {failure}\n")
    report.close()
    with open(args.plusargs, "w") as out:
        out.write("\n".join(plusargs) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
