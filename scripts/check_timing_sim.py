#!/usr/bin/env python3
"""Verdict of one chip testbench run on the routed netlists with back-annotated delays

The run passes when the testbench ended with BENCH PASS and no BENCH FAIL (with
--verdict SCAN, SCAN PASS and no SCAN FAIL), the simulator exited 0, and every
timing check that fired is one of these:

- before --settle-ns, while rst_n is still low at the start and the registers
  settle from unknown values,
- on the first stage of a synchronizer named by --first-stage NAME:WIDTH, whose
  data comes from an asynchronous clock and which the constraints leave untimed
  for that reason. NAME ends the instance path before '.stage[', and the first
  stage holds the flattened bits 0 to WIDTH - 1,
- on either stage of a reset synchronizer named by --reset-sync NAME, whose
  asynchronous reset reaches both stages at once: a recovery or removal check,
  because at the release the second stage takes the first stage's output,
  which still holds the reset value, and settles the first stage's outcome;
  and with --netlist, any check within --release-ns of the fall of the
  synchronizer's output that the reset probe prints, because as the reset
  asserts the first stage can clear just before the second stage's edge and
  the second stage clears at once after it,
- with --netlist, on a register whose reset pin a reset synchronizer holds low
  at that time, or did up to --release-ns before, as the reset probe's lines in
  the run output tell. The register's reset sources are found by tracing its
  reset pin back through the netlist's buffers, inverters and multiplexers to
  the outputs that the probe prints,
- with --netlist, on a clock gate whose enable comes only from such registers,
  all held at that time: an asynchronous reset changes the enable in
  mid-cycle as it asserts. The registers are found by tracing the gate's
  GATE pin back through combinational cells,
- with --shift-sdf, in a scan shift run, a setup or hold check on the D pin of
  a scan flop, whose scan enable deselects D while the chains shift. The pin is
  told by the check's limit, which the simulator gives rounded to 1 ps. It must
  equal the SDF's limit for D of that instance, so rounded, and no other pin's
  but SCE's: the run holds scan_en at 1, so SCE never changes. On a register
  named by --shift-crossing NAME, whose D takes another clock's data, a limit
  that SCD's equals too is allowed and counted apart.

Any other violation, a violation table that can't be read, or a run output
without the simulator's exit line fails the run.
"""

import argparse
import re
import sys
from collections import Counter

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c"}


def read_instances(path):
    """Master and pin connections of every instance of a flat structural netlist"""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    body = text[text.index(";") + 1:]
    instances = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"{path}: cannot read '{statement.strip()[:80]}'")
        master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", pins):
            connections[pin] = net.lstrip("\\")
        instances[name] = (master, connections)
    return instances


def reset_sources(instances, sources):
    """For each register with a reset pin, the recorded reset outputs that reach it"""
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name
    found = {}
    for name, (master, pins) in instances.items():
        net = pins.get("RESET_B")
        if not net or "CLK" not in pins:
            continue
        reached = set()
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in sources:
                reached.add(current)
                continue
            source = driver.get(current)
            if source is None:
                continue
            cell_master, cell_pins = instances[source]
            if "CLK" in cell_pins:
                continue
            queue.extend(net for pin, net in cell_pins.items() if pin not in OUTPUT_PINS and pin != "S" and net)
        found[name] = reached
    return found


def gate_sources(instances):
    """For each clock gate, the registers whose outputs reach its GATE pin through combinational cells"""
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name
    found = {}
    for name, (master, pins) in instances.items():
        if "GCLK" not in pins or "GATE" not in pins:
            continue
        registers = set()
        seen = set()
        queue = [pins["GATE"]]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            source = driver.get(current)
            if source is None:
                registers.add(None)
                continue
            cell_master, cell_pins = instances[source]
            if "CLK" in cell_pins:
                registers.add(source)
                continue
            queue.extend(net for pin, net in cell_pins.items() if pin not in OUTPUT_PINS and net)
        found[name] = registers
    return found


def data_pin_limits(path):
    """For each scan flop of one SDF, the setup and hold limits of its D pin and those of its other
    pins but SCE, in ps"""
    limits = {}
    instance = None
    pattern = re.compile(r"\((SETUP|HOLD) \((?:posedge|negedge) (\w+)\) \([^)]*\) \(([-\d.]*):[-\d.]*:([-\d.]*)\)\)")
    for line in open(path):
        match = re.match(r"\s*\(INSTANCE (.*)\)\s*$", line)
        if match:
            instance = re.sub(r"\\(.)", r"\1", match.group(1))
            continue
        match = pattern.search(line)
        if not match or instance is None:
            continue
        kind, pin = match.group(1).lower(), match.group(2)
        entry = limits.setdefault(instance, {"data": set(), "other": set(), "scan": False})
        if pin == "SCE":
            entry["scan"] = True
            continue
        for value in match.group(3, 4):
            if value:
                entry["data" if pin == "D" else "other"].add((kind, float(value) * 1000.0))
    return {name: entry for name, entry in limits.items() if entry["scan"]}


def reset_windows(lines):
    """Low intervals of each probed reset output, in ps, keyed by (scope, net), from the run's
    'reset_probe TIME_PS SCOPE NET VALUE' lines"""
    windows = {}
    low_since = {}
    for line in lines:
        if not line.startswith("reset_probe "):
            continue
        words = line.split()
        if len(words) != 5 or not re.fullmatch(r"\d+", words[1]):
            raise ValueError(f"unreadable probe line '{line[:80]}'")
        time, key, value = int(words[1]), (words[2], words[3]), words[4]
        windows.setdefault(key, [])
        if value == "1":
            if key in low_since:
                windows[key].append((low_since.pop(key), time))
        elif key not in low_since:
            low_since[key] = time
    for key, start in low_since.items():
        windows[key].append((start, float("inf")))
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True, help="the run's output, ending with a line 'exit N'")
    parser.add_argument("--table", required=True, help="violations: time_ps, instance, cell, check")
    parser.add_argument("--settle-ns", type=float, required=True)
    parser.add_argument("--first-stage", action="append", default=[], help="NAME:WIDTH")
    parser.add_argument("--reset-sync", action="append", default=[], help="NAME, a reset synchronizer; NAME "
                        "ends the instance path before '.stage['")
    parser.add_argument("--netlist", action="append", default=[], help="SCOPE=FILE, the netlist of that scope")
    parser.add_argument("--release-ns", type=float, default=2.0)
    parser.add_argument("--verdict", default="BENCH", help="the word of the testbench's PASS and FAIL lines")
    parser.add_argument("--shift-sdf", action="append", default=[], help="SCOPE=FILE, the SDF of that scope in "
                        "a scan shift run")
    parser.add_argument("--shift-crossing", action="append", default=[], help="NAME, registers whose D takes "
                        "another clock's data; NAME ends the instance path before '[' or '$'")
    args = parser.parse_args()

    faults = []
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"check_timing_sim: {args.name}: FAIL, no run output: {error}")
        return 1
    exits = [line for line in lines if re.fullmatch(r"exit \d+", line)]
    if len(exits) != 1:
        faults.append("the run output has no exit line")
    elif exits[0] != "exit 0":
        faults.append(f"the simulator ended with {exits[0]}")
    if not any(line.startswith(f"{args.verdict} PASS") for line in lines):
        faults.append(f"the testbench did not print {args.verdict} PASS")
    if any(line.startswith(f"{args.verdict} FAIL") for line in lines):
        faults.append(f"the testbench printed {args.verdict} FAIL")
    for line in lines:
        if " ERROR " in line and len(faults) < 8:
            faults.append(f"testbench: {line.strip()[:160]}")

    # Registers held in reset, from the netlists and the probe
    held = []
    gates = []
    if args.netlist:
        try:
            windows = reset_windows(lines)
            recorded = {}
            for scope, net in windows:
                recorded.setdefault(scope, set()).add(net)
            for item in args.netlist:
                scope, _, path = item.partition("=")
                instances = read_instances(path)
                sources = reset_sources(instances, recorded.get(scope, set()))
                held.append((scope, sources))
                gates.append((scope, gate_sources(instances)))
            if not windows or not any(windows.values()):
                raise ValueError("the probe recorded no reset")
        except (OSError, ValueError, IndexError) as error:
            print(f"check_timing_sim: {args.name}: FAIL, cannot trace the resets: {error}")
            return 1
        held.sort(key=lambda entry: -len(entry[0]))
        gates.sort(key=lambda entry: -len(entry[0]))

    def held_in_reset(instance, time_ps):
        for scope, sources in held:
            if not instance.startswith(scope + "."):
                continue
            register = instance[len(scope) + 1:]
            for net in sources.get(register, ()):
                for low, high in windows[(scope, net)]:
                    if low <= time_ps <= high + args.release_ns * 1000.0:
                        return f"{scope}.{net}"
            return None
        return None

    # A reset synchronizer whose output the probe shows falling near that time
    def reset_asserting(path, time_ps):
        for (scope, net), spans in windows.items():
            if scope + "." + net.rsplit(".stage[", 1)[0] != path:
                continue
            if any(abs(time_ps - low) <= args.release_ns * 1000.0 for low, _ in spans):
                return True
        return False

    # A clock gate whose enable registers are all held in reset, undriven inputs excluded
    def gate_held_in_reset(instance, time_ps):
        for scope, sources in gates:
            if not instance.startswith(scope + "."):
                continue
            registers = sources.get(instance[len(scope) + 1:])
            if not registers or None in registers:
                return False
            return all(held_in_reset(f"{scope}.{register}", time_ps) for register in registers)
        return False

    # D of a scan flop, told by the limit: equal to D's rounded to 1 ps, and to no other pin's but SCE's
    shift = []
    for item in args.shift_sdf:
        scope, _, path = item.partition("=")
        try:
            shift.append((scope, data_pin_limits(path)))
        except OSError as error:
            print(f"check_timing_sim: {args.name}: FAIL, cannot read {path}: {error}")
            return 1
    shift.sort(key=lambda entry: -len(entry[0]))

    def unselected_data(instance, check, limit):
        for scope, limits in shift:
            if not instance.startswith(scope + "."):
                continue
            entry = limits.get(instance[len(scope) + 1:])
            if entry is None:
                return None
            near = lambda values: any(kind == check and abs(value - limit) <= 0.5 + 1e-6 for kind, value in values)
            if not near(entry["data"]):
                return None
            if not near(entry["other"]):
                return "D"
            base = re.split(r"[\[$]", instance, maxsplit=1)[0]
            return "D or SCD" if any(base.endswith(name) for name in args.shift_crossing) else None
        return None

    stages = []
    for item in args.first_stage:
        name, _, width = item.rpartition(":")
        stages.append((name, int(width)))
    settled = Counter()
    crossing = Counter()
    reset_release = Counter()
    reset_assert = Counter()
    in_reset = Counter()
    gate_in_reset = Counter()
    data_pin = Counter()
    others = []
    try:
        rows = open(args.table).read().splitlines()
    except OSError as error:
        print(f"check_timing_sim: {args.name}: FAIL, no violation table: {error}")
        return 1
    if not rows or rows[0].split("\t") != ["time_ps", "instance", "cell", "check", "limit_ps"]:
        print(f"check_timing_sim: {args.name}: FAIL, {args.table} has no header")
        return 1
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not re.fullmatch(r"-?\d+", fields[4]):
            print(f"check_timing_sim: {args.name}: FAIL, unreadable row in {args.table}: {row[:120]}")
            return 1
        time_ps, instance, cell, check, limit = int(fields[0]), fields[1], fields[2], fields[3], int(fields[4])
        if time_ps < args.settle_ns * 1000.0:
            settled[check] += 1
            continue
        match = re.search(r"^(.*)\.stage\[(\d+)\]", instance)
        allowed = None
        if match:
            for name, width in stages:
                if match.group(1).endswith(name) and int(match.group(2)) < width:
                    allowed = name
                    break
        if allowed:
            crossing[f"{allowed} {check}"] += 1
            continue
        if match and int(match.group(2)) < 2 and any(match.group(1).endswith(name) for name in args.reset_sync):
            if check in ("recovery", "removal"):
                reset_release[check] += 1
                continue
            if held and reset_asserting(match.group(1), time_ps):
                reset_assert[check] += 1
                continue
        reset = held_in_reset(instance, time_ps) if held else None
        if reset:
            in_reset[check] += 1
        elif held and gate_held_in_reset(instance, time_ps):
            gate_in_reset[check] += 1
        elif shift and unselected_data(instance, check, limit):
            data_pin[unselected_data(instance, check, limit)] += 1
        else:
            others.append(f"{time_ps / 1000.0:.3f} ns {check} at {instance} ({cell})")

    if others:
        faults.append(f"{len(others)} timing violations outside the synchronizers' first stages, first: {others[0]}")
        for other in others[1:5]:
            faults.append(f"also: {other}")
    crossing_text = ", ".join(f"{key} {count}" for key, count in sorted(crossing.items())) or "none"
    print(f"check_timing_sim: {args.name}: {sum(settled.values())} violations before {args.settle_ns} ns; "
          f"on first synchronizer stages: {crossing_text}; "
          f"on reset synchronizers at their release: {sum(reset_release.values())} "
          f"and as they assert: {sum(reset_assert.values())}; "
          f"on registers held in reset: {sum(in_reset.values())}; "
          f"on clock gates whose enable registers are held in reset: {sum(gate_in_reset.values())}"
          + (f"; on D pins of shifting scan flops: {data_pin['D']}, and on D or SCD of crossing registers: "
             f"{data_pin['D or SCD']}" if shift else ""))
    if faults:
        for fault in faults:
            print(f"check_timing_sim: {args.name}: {fault}")
        print(f"check_timing_sim: {args.name}: FAIL")
        return 1
    print(f"check_timing_sim: {args.name}: PASS, {args.verdict} PASS and no other timing violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
