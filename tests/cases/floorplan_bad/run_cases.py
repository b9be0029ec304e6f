#!/usr/bin/env python3
# Floorplan check on bad inputs

import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent


def die_area(text):
    numbers = [int(value) for value in re.search(r"^DIEAREA(.*);", text, re.M).group(1).replace("(", " ").replace(")", " ").split()]
    return numbers[:4]


# Move a port to the middle of another edge
def move_pin(text, name, side):
    left, bottom, right, top = die_area(text)
    x, y = {"north": ((left + right) // 2, top), "west": (left, (bottom + top) // 2)}[side]
    pattern = re.compile(r"(^\s+- " + re.escape(name) + r" \+ NET .*?\+ (?:FIXED|PLACED) \()\s*-?\d+\s+-?\d+\s*(\))", re.S | re.M)
    edited, count = pattern.subn(lambda match: f"{match.group(1)} {x} {y} {match.group(2)}", text, count=1)
    assert count == 1, f"no port {name}"
    return edited


# Mirror the northern SRAM so that its pins face north
def flip_sram(text, which):
    places = re.findall(r"^\s+- (\S+) (RM_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
    assert len(places) == 2, "expected two SRAMs"
    name = max(places, key=lambda place: int(place[3]))[0] if which == "north" else min(places, key=lambda place: int(place[3]))[0]
    pattern = re.compile(r"(^\s+- " + re.escape(name) + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\S+)", re.M)
    return pattern.sub(lambda match: match.group(1) + ("FS" if match.group(2) == "N" else "N"), text, count=1)


# Put a standard cell just below the northern SRAM
def move_cell(text, where):
    places = re.findall(r"^\s+- (\S+) (RM_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
    sram = max(places, key=lambda place: int(place[3]))
    x, y = int(sram[2]) + 100000, int(sram[3]) - 5000
    pattern = re.compile(r"(^\s+- \S+ sg13g2_(?:nand2|inv)_1 (?:\+ SOURCE \S+ )?\+ PLACED \()\s*-?\d+\s+-?\d+\s*(\))", re.M)
    edited, count = pattern.subn(lambda match: f"{match.group(1)} {x} {y} {match.group(2)}", text, count=1)
    assert count == 1, "no cell to move"
    return edited


# Cut one flop's scan input off its chain
def drop_scan_input(text, index):
    matches = list(re.finditer(r" \( \S+ SCD \)", text))
    match = matches[int(index)]
    return text[:match.start()] + text[match.end():]


# Clock one flop from another flop's clock net
def move_clock(text, flop, other):
    pin = f" ( {flop} CLK )"
    assert pin in text, f"no flop {flop}"
    text = text.replace(pin, "", 1)
    target = f" ( {other} CLK )"
    return text.replace(target, target + pin, 1)


# Move the supply pins to another layer
def supply_layer(text, layer):
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS")
    return text[:start] + text[start:end].replace("+ LAYER TopMetal1", f"+ LAYER {layer}") + text[end:]


EDITS = {"move_pin": move_pin, "flip_sram": flip_sram, "move_cell": move_cell,
         "drop_scan_input": drop_scan_input, "move_clock": move_clock, "supply_layer": supply_layer}


def main():
    parser = argparse.ArgumentParser(description="Runs the floorplan check on bad inputs, each of which must fail it.")
    parser.add_argument("--def", dest="layout", required=True, help="the good placed DEF")
    parser.add_argument("--work", required=True, help="folder for the edited inputs")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's command, after --")
    args = parser.parse_args()
    check = [word for word in args.check if word != "--"]
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    good = pathlib.Path(args.layout).read_text()

    missed = []
    cases = [line.split("\t") for line in (HERE / "cases.tsv").read_text().splitlines() if line and not line.startswith("#")]
    for name, kind, argument, expected in cases:
        command = list(check)
        layout = pathlib.Path(args.layout)
        if kind == "config":
            command += ["--config", str(HERE / argument)]
        else:
            layout = work / f"{name}.def"
            layout.write_text(EDITS[kind](good, *argument.split()))
        command += ["--def", str(layout)]
        result = subprocess.run(command, capture_output=True, text=True)
        (work / f"{name}.log").write_text(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if expected in line]
        if result.returncode == 1 and lines:
            print(f"floorplan_bad: {name}: fails as expected: {lines[0].removeprefix('check_floorplan: ')}")
        else:
            print(f"floorplan_bad: {name}: MISSED, exit {result.returncode} without '{expected}' (see {work / name}.log)")
            missed.append(name)

    if missed:
        print(f"floorplan_bad: FAIL, {len(missed)} of {len(cases)} bad inputs passed or failed otherwise: {' '.join(missed)}")
        return 1
    print(f"floorplan_bad: all {len(cases)} bad inputs fail the check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
