#!/usr/bin/env python3
"""Static drop on the pad ring's I/O rails, IOVDD and IOVSS

The I/O cells, fillers and corners of the chip's DEF abut to form each rail as a ring. Each cell
is a resistor along the ring, from the rectangles of its pin that span its whole width on every
metal layer of the kit's I/O LEF, with the sheet resistances of the technology LEF. A corner
carries the cross-section of its rail's stubs along an L through the middle of the bands. Each
supply pad of the rail holds the ring at the supply at its centre; the bond pad, bond wire and
package are not included. Each output pad draws the average current that charges its board load
at the highest rate of rising edges, at its centre. The script solves the network and reports the
largest drop in percent of the rail's voltage.

The check fails when a rail is open anywhere (a gap between cells, or a cell without a rail
across its width), when a rail has no supply pad, or when a file can't be read.
"""

import argparse
import re
import sys


def read_sheet_resistance(path):
    """RPERSQ of each routing layer, ohm per square"""
    sheet = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[:2] == ["RESISTANCE", "RPERSQ"] and layer:
            sheet[layer] = float(words[2])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return sheet


def read_io_lef(path, nets):
    """SIZE of each I/O macro, and the rectangles of the given supply pins by layer"""
    macros = {}
    macro = pin = layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            macros[macro] = {"size": None, "pins": {net: [] for net in nets}}
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macros[macro]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1] if words[1] in nets else None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            macros[macro]["pins"][pin].append((layer, x0, y0, x1, y1))
        elif words[0] == "END" and len(words) == 2:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None
    return macros


def read_def_cells(path, masters):
    """Placement of every instance of the given masters, in um, and the die"""
    units = None
    die = None
    cells = []
    in_components = False
    statement = ""
    for line in open(path):
        if units is None:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
        if die is None:
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = tuple(float(value) for value in match.groups())
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        statement += line
        if ";" not in line:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement, flags=re.S)
        statement = ""
        if match and match.group(2) in masters:
            cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    if units is None or die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    return units, tuple(value / units for value in die), cells


def conductance(rects, width, sheet):
    """Conductance per um of length of the rectangles that span 0 to width, in siemens um"""
    total = 0.0
    for layer, x0, y0, x1, y1 in rects:
        if layer in sheet and x0 <= 1e-6 and x1 >= width - 1e-6:
            total += (y1 - y0) / sheet[layer]
    return total


def corner_resistance(rects, size, sheet):
    """An L through the middle of the bands, with the cross-section of the stubs on one side"""
    stubs = [rect for rect in rects if rect[3] >= size - 1e-6 and rect[1] >= size - 3.0]
    across = sum((y1 - y0) / sheet[layer] for layer, x0, y0, x1, y1 in stubs if layer in sheet)
    if across <= 0.0:
        return None
    weight = sum((y1 - y0) / sheet[layer] * (y0 + y1) / 2.0 for layer, x0, y0, x1, y1 in stubs if layer in sheet)
    middle = weight / across
    length = 2.0 * (size - middle)
    return length / across


def solve(conductances, fixed, currents, count):
    """Drops at every node of a resistor network with some nodes held at zero drop"""
    index = {}
    for node in range(count):
        if node not in fixed:
            index[node] = len(index)
    size = len(index)
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for a, b, g in conductances:
        for p, q in ((a, b), (b, a)):
            if p in index:
                matrix[index[p]][index[p]] += g
                if q in index:
                    matrix[index[p]][index[q]] -= g
    for node, current in currents.items():
        if node in index:
            vector[index[node]] += current
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            raise ValueError("the network has a node that no supply reaches")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(column + 1, size):
            factor = matrix[row][column] / matrix[column][column]
            if factor:
                for k in range(column, size):
                    matrix[row][k] -= factor * matrix[column][k]
                vector[row] -= factor * vector[column]
    drops = [0.0] * size
    for row in range(size - 1, -1, -1):
        total = vector[row] - sum(matrix[row][k] * drops[k] for k in range(row + 1, size))
        drops[row] = total / matrix[row][row]
    return {node: (drops[index[node]] if node in index else 0.0) for node in range(count)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--io-lef", required=True)
    parser.add_argument("--rail", action="append", required=True, help="NET:SUPPLY_MASTER, such as iovdd:sg13g2_IOPadIOVdd")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--load-pf", type=float, required=True)
    parser.add_argument("--rise-mhz", type=float, required=True, help="highest rate of rising edges at an output")
    parser.add_argument("--output-masters", default="sg13g2_IOPadOut", help="prefix of the output pads' masters")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rails = [item.split(":") for item in args.rail]
    sheet = read_sheet_resistance(args.tech_lef)
    macros = read_io_lef(args.io_lef, [net for net, _ in rails])
    units, die, cells = read_def_cells(args.def_file, set(macros))
    if not sheet or not cells:
        sys.exit("check_io_ir: FAIL, no sheet resistances or no I/O cells read")
    corners = [cell for cell in cells if cell[1] == "sg13g2_Corner"]
    if len(corners) != 4:
        sys.exit(f"check_io_ir: FAIL, {len(corners)} corner cells, not 4")
    corner_size = macros["sg13g2_Corner"]["size"][0]
    x_low, y_low = min(cell[2] for cell in corners) / units, min(cell[3] for cell in corners) / units
    x_high, y_high = max(cell[2] for cell in corners) / units, max(cell[3] for cell in corners) / units
    print(f"check_io_ir: {len(cells)} I/O cells, corners from ({x_low:.1f}, {y_low:.1f}) to "
          f"({x_high + corner_size:.1f}, {y_high + corner_size:.1f}) um")

    # Cells of each edge in order round the ring, as intervals along the edge
    edges = {"south": [], "east": [], "north": [], "west": []}
    for name, master, x, y, orient in cells:
        if master == "sg13g2_Corner":
            continue
        width = macros[master]["size"][0]
        x, y = x / units, y / units
        if abs(y - y_low) < 1e-3:
            edges["south"].append((x, x + width, name, master))
        elif abs(y - y_high) < 1e-3:
            edges["north"].append((x, x + width, name, master))
        elif abs(x - x_low) < 1e-3:
            edges["west"].append((y, y + width, name, master))
        elif abs(x - x_high) < 1e-3:
            edges["east"].append((y, y + width, name, master))
        else:
            sys.exit(f"check_io_ir: FAIL, {name} stands on no edge of the ring")
    spans = {"south": (x_low + corner_size, x_high), "north": (x_low + corner_size, x_high),
             "west": (y_low + corner_size, y_high), "east": (y_low + corner_size, y_high)}
    faults = []
    ring = []
    for edge in ("south", "east", "north", "west"):
        items = sorted(edges[edge], reverse=edge in ("north", "west"))
        start, end = spans[edge]
        position = start if edge in ("south", "east") else end
        for low, high, name, master in items:
            near = low if edge in ("south", "east") else high
            if abs(near - position) > 1e-3:
                faults.append(f"{edge} edge: a gap of {abs(near - position):.3f} um before {name}")
            position = high if edge in ("south", "east") else low
            ring.append((name, master))
        last = end if edge in ("south", "east") else start
        if abs(position - last) > 1e-3:
            faults.append(f"{edge} edge: a gap of {abs(position - last):.3f} um before the corner")
        ring.append((f"corner after the {edge} edge", "sg13g2_Corner"))

    current = args.load_pf * 1e-12 * args.volts * args.rise_mhz * 1e6
    report = open(args.report, "w")
    report.write(f"output current {current * 1e3:.3f} mA each ({args.load_pf} pF, {args.volts} V, "
                 f"{args.rise_mhz} MHz of rising edges)\n")
    for net, supply_master in rails:
        # Nodes: one between each pair of cells, and one at the centre of a supply or output pad
        conductances = []
        fixed = set()
        currents = {}
        node = 0
        first = 0
        names = {}
        for index, (name, master) in enumerate(ring):
            rects = macros[master]["pins"][net]
            width = macros[master]["size"][0]
            if master == "sg13g2_Corner":
                resistance = corner_resistance(rects, width, sheet)
            else:
                per_um = conductance(rects, width, sheet)
                resistance = width / per_um if per_um > 0.0 else None
            if resistance is None:
                faults.append(f"{net}: {name} ({master}) has no rail across its width")
                resistance = 1e9
            following = first if index == len(ring) - 1 else node + 1
            if master == supply_master or master.startswith(args.output_masters):
                middle = len(ring) + len(names)
                names[middle] = name
                conductances += [(node, middle, 2.0 / resistance), (middle, following, 2.0 / resistance)]
                if master == supply_master:
                    fixed.add(middle)
                else:
                    currents[middle] = current
            else:
                conductances.append((node, following, 1.0 / resistance))
            node += 1
        if not fixed:
            faults.append(f"{net}: no supply pad {supply_master} on the ring")
            continue
        count = len(ring) + len(names)
        try:
            drops = solve(conductances, fixed, currents, count)
        except ValueError as error:
            faults.append(f"{net}: {error}")
            continue
        worst = max(drops, key=drops.get)
        where = names.get(worst, ring[worst][0] if worst < len(ring) else "?")
        total_r = sum(1.0 / g for a, b, g in conductances)
        percent = 100.0 * drops[worst] / args.volts
        report.write(f"{net}: {len(fixed)} supply pads, {len(currents)} output pads drawing "
                     f"{current * len(currents) * 1e3:.2f} mA, ring resistance {total_r:.3f} ohm, "
                     f"largest drop {drops[worst] * 1e3:.3f} mV at {where}\n")
        print(f"check-item io_ir/{net} {percent:.4f} {args.limit_pct} max % of {args.volts} V, "
              f"{drops[worst] * 1e3:.3f} mV at {where}")

    for fault in faults:
        print(f"check_io_ir: {fault}")
        report.write(f"FAULT {fault}\n")
    if faults:
        print("check-item io_ir/ring_faults 1 0 max open rails or missing supplies")
    else:
        print("check-item io_ir/ring_faults 0 0 max open rails or missing supplies")
    print("check-done")


if __name__ == "__main__":
    main()
