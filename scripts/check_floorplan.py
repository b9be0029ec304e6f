#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys
import tomllib
from collections import defaultdict

# Targets of the partition's floorplan
UTILIZATION = 0.52
ASPECT = 1.5
PORT_CORNER_UM = 230.0
LANE_PORTS = ["lane_clk", "lane_frame"] + [f"lane_data[{bit}]" for bit in range(12)]
CHAINS = [
    ("lane", "lane_clk", "scan_in_lane", "scan_out_lane"),
    ("core", "core_clk", "scan_in_core", "scan_out_core"),
]

# Tolerances
# The core is fixed so that the routed cells and SRAMs fill 52% of it. The
# placement lacks the clock trees and hold buffers that routing adds, about
# two points, so two points either way allow for that and still catch an
# outline that no longer fits the design. The chip's own check holds the
# routed figure to one point.
UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.1
# SRAMs snap to their pin grid, 0.08 um off the core's edge, and the halo
# blockages are drawn from the edge: slivers below this are ignored.
EDGE_TOLERANCE_UM = 0.5

# Cells that a clock passes through: name prefix, input pin, inverting
CLOCK_CELLS = [
    ("sg13g2_buf_", "A", False),
    ("sg13g2_dlygate", "A", False),
    ("sg13g2_inv_", "A", True),
    ("sg13g2_slgcp_", "CLK", False),
    ("sg13g2_lgcp_", "CLK", False),
]
# Cells that a scan path may pass through: name prefix, input, output
SCAN_BUFFERS = [("sg13g2_buf_", "A", "X"), ("sg13g2_dlygate", "A", "X"), ("sg13g2_inv_", "A", "Y")]

# Orientation: does it swap width and height, flip x, flip y
ORIENTATIONS = {
    "N": (False, False, False), "S": (False, True, True),
    "FN": (False, True, False), "FS": (False, False, True),
    "E": (True, False, False), "W": (True, False, False),
    "FE": (True, False, False), "FW": (True, False, False),
}
FACING = {"south": "north", "north": "south", "west": "east", "east": "west"}

failures = []


def fail(area, message):
    failures.append(f"{area}: {message}")
    print(f"check_floorplan: FAIL {area}: {message}")


def report(message):
    print(f"check_floorplan: {message}")


def unescape(name):
    return name.replace("\\", "")


# Read the settings
def read_config(paths):
    settings = {}
    for path in paths:
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


# Read the libraries
def read_lef(paths):
    masters = {}
    layers = []
    site_height = None
    for path in paths:
        macro = None
        pin = None
        in_site = False
        in_properties = False
        layer = None
        for raw in open(path):
            words = raw.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                in_properties = True
            elif in_properties:
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "LAYER" and macro is None and len(words) > 1:
                layer = words[1]
            elif words[0] == "TYPE" and macro is None and words[1:2] == ["ROUTING"] and layer not in layers:
                layers.append(layer)
            elif words[0] == "SITE" and macro is None:
                in_site = True
            elif in_site and words[0] == "SIZE":
                site_height = site_height or float(words[3])
            elif in_site and words[0] == "END":
                in_site = False
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    return masters, layers, site_height


# Read the layout
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "special_layers": set()}
    section = None
    statement = ""
    for raw in open(path):
        line = raw.strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section = None
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
                statement = ""
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            continue
        if section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", line))
            continue
        statement += " " + line
        if not line.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][unescape(name)] = (master, status, int(x), int(y), orient)
            else:
                match = re.match(r"-\s+(\S+)\s+(\S+)", text)
                design["components"][unescape(match.group(1))] = (match.group(2), "UNPLACED", 0, 0, "N")
        elif section == "PINS":
            name = text.split()[1]
            use = re.search(r"\+\s+USE\s+(\S+)", text)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            design["pins"][name] = {
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "INPUT",
                "layers": [layer[0] for layer in layers],
                "rect": tuple(int(value) for value in layers[0][1:]) if layers else None,
                "at": (int(place.group(1)), int(place.group(2))) if place else None,
            }
        elif section == "NETS":
            name = unescape(text.split()[1])
            body = text.split("+")[0]
            design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        elif section == "BLOCKAGES":
            if text.split()[1] == "PLACEMENT" and "PARTIAL" not in text:
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                design["blockages"].append(tuple(int(value) for corner in corners[:2] for value in corner))
    return design


def box_of(master, x, y, orient, dbu):
    width, height = master["size"]
    if ORIENTATIONS[orient][0]:
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlap(a, b, margin=0):
    return min(a[2], b[2]) - max(a[0], b[0]) > margin and min(a[3], b[3]) - max(a[1], b[1]) > margin


def subtract(rect, cutter):
    if not overlap(rect, cutter):
        return [rect]
    left, bottom, right, top = rect
    pieces = []
    if cutter[0] > left:
        pieces.append((left, bottom, cutter[0], top))
    if cutter[2] < right:
        pieces.append((cutter[2], bottom, right, top))
    middle_left, middle_right = max(left, cutter[0]), min(right, cutter[2])
    if cutter[1] > bottom:
        pieces.append((middle_left, bottom, middle_right, cutter[1]))
    if cutter[3] < top:
        pieces.append((middle_left, cutter[3], middle_right, top))
    return pieces


def pin_side(master):
    """Edge of an unrotated macro that its signal pins lie along"""
    width, height = master["size"]
    counts = defaultdict(int)
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        left, bottom, right, top = pin["rects"][0]
        distances = {"west": left, "east": width - right, "south": bottom, "north": height - top}
        counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get) if counts else None


def oriented_side(side, orient):
    _, flip_x, flip_y = ORIENTATIONS[orient]
    if flip_x and side in ("west", "east"):
        return FACING[side]
    if flip_y and side in ("south", "north"):
        return FACING[side]
    return side


def main():
    parser = argparse.ArgumentParser(description="Holds a placed partition and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", action="append", required=True, help="flow settings; later files override earlier")
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    masters, layers, row_height = read_lef(args.lef)
    design = read_def(args.layout)
    report(f"read {len(design['components'])} cells, {len(design['pins'])} ports and {len(design['nets'])} nets from {args.layout}")
    dbu = design["dbu"]
    die = design["die"]
    row_height_dbu = round(row_height * dbu)
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[0] + row[2] * row[3] for row in design["rows"]),
            max(row[1] + row_height_dbu for row in design["rows"]))
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu

    # Sort cells from macros
    sram_master = settings.get("SRAM_MASTER", "")
    cells = {}
    macros = {}
    for name, (master_name, status, x, y, orient) in design["components"].items():
        master = masters.get(master_name)
        if master is None:
            fail("libraries", f"no LEF view of {master_name} ({name})")
            continue
        if "SPACER" in master["class"]:
            continue
        box = box_of(master, x, y, orient, dbu)
        if master["class"].startswith("BLOCK"):
            macros[name] = (master, orient, box)
        else:
            cells[name] = (master, box)

    # Check utilization
    cell_area = sum(master["size"][0] * master["size"][1] for master, _ in cells.values())
    macro_area = sum(master["size"][0] * master["size"][1] for master, _, _ in macros.values())
    utilization = (cell_area + macro_area) / (core_width * core_height)
    report(f"utilization {100 * utilization:.1f}% of the {core_width:.1f} x {core_height:.1f} um core "
           f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail("utilization", f"{100 * utilization:.1f}% is not within {100 * UTILIZATION_TOLERANCE:.0f} points of {100 * UTILIZATION:.0f}%")
    if settings.get("PARTITION_UTILIZATION") is None or abs(float(settings["PARTITION_UTILIZATION"]) - UTILIZATION) > 1e-9:
        fail("utilization", f"the flow's PARTITION_UTILIZATION is {settings.get('PARTITION_UTILIZATION')}, not {UTILIZATION}")

    # Check the aspect ratio
    aspect = core_height / core_width
    report(f"core aspect {aspect:.2f} (height over width)")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        fail("aspect", f"core height over width is {aspect:.2f}, not within {ASPECT_TOLERANCE} of {ASPECT}")
    core_size = settings.get("PARTITION_CORE_SIZE", "").split()
    if len(core_size) != 2:
        fail("aspect", f"the flow's PARTITION_CORE_SIZE is '{settings.get('PARTITION_CORE_SIZE')}', not a width and a height")
    elif abs(float(core_size[1]) / float(core_size[0]) - ASPECT) > ASPECT_TOLERANCE:
        fail("aspect", f"the flow's PARTITION_CORE_SIZE gives an aspect of {float(core_size[1]) / float(core_size[0]):.2f}, "
             f"not within {ASPECT_TOLERANCE} of {ASPECT}")

    # Check the SRAMs
    tolerance = EDGE_TOLERANCE_UM * dbu
    srams = sorted((name for name, item in macros.items() if item[0]["name"] == sram_master),
                   key=lambda name: -macros[name][2][1])
    if len(srams) != 2:
        fail("macros", f"expected 2 instances of {sram_master}, found {len(srams)}")
    else:
        side = pin_side(macros[srams[0]][0])
        for name, place, orient, facing in ((srams[0], "north", "N", "south"), (srams[1], "south", "FS", "north")):
            _, actual, box = macros[name]
            faces = oriented_side(side, actual)
            report(f"{place} SRAM {name} at ({box[0] / dbu:.2f}, {box[1] / dbu:.2f}) in {actual}, pins facing {faces}")
            if actual != orient:
                fail("macros", f"{place} SRAM {name} is in {actual}, not {orient}")
            if faces != facing:
                fail("macros", f"{place} SRAM {name} has its pins facing {faces}, not {facing}")
            if abs(box[0] - core[0]) > tolerance:
                fail("macros", f"{place} SRAM {name} is {(box[0] - core[0]) / dbu:.2f} um off the west edge")
            edge = box[3] - core[3] if place == "north" else box[1] - core[1]
            if abs(edge) > tolerance:
                fail("macros", f"{place} SRAM {name} is {edge / dbu:.2f} um off the {place} edge")

    # Check the keep-outs
    halo = float(settings.get("SRAM_HALO", "0")) * dbu
    if halo <= 0:
        fail("keep-out", "the flow sets no SRAM_HALO")
    for name in srams:
        box = macros[name][2]
        bands = []
        if box[0] - core[0] > tolerance:
            bands.append(("west", (box[0] - halo, box[1], box[0], box[3])))
        if core[2] - box[2] > tolerance:
            bands.append(("east", (box[2], box[1], box[2] + halo, box[3])))
        if box[1] - core[1] > tolerance:
            bands.append(("south", (box[0], box[1] - halo, box[2], box[1])))
        if core[3] - box[3] > tolerance:
            bands.append(("north", (box[0], box[3], box[2], box[3] + halo)))
        for side, band in bands:
            pieces = [band]
            for blockage in design["blockages"]:
                pieces = [piece for rest in pieces for piece in subtract(rest, blockage)]
            open_pieces = [piece for piece in pieces if min(piece[2] - piece[0], piece[3] - piece[1]) > tolerance]
            if open_pieces:
                fail("keep-out", f"the {side} halo of {name} is not a placement blockage at {tuple(value / dbu for value in open_pieces[0])}")
            intruders = sorted(cell for cell, (_, cell_box) in cells.items()
                               if overlap(cell_box, band, tolerance) or overlap(cell_box, box, tolerance))
            if intruders:
                fail("keep-out", f"{len(intruders)} standard cells lie in the {side} halo of {name}, such as {intruders[0]}")
        report(f"{len(bands)} halos of {halo / dbu:.1f} um checked around {name}")

    # Check the port sides
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = [name for name in LANE_PORTS if name not in signal_pins]
    if missing:
        fail("pins", f"lane ports missing: {' '.join(missing)}")
    for name, pin in sorted(signal_pins.items()):
        if pin["at"] is None or pin["rect"] is None:
            fail("pins", f"port {name} is not placed")
            continue
        x = pin["at"][0] + (pin["rect"][0] + pin["rect"][2]) / 2
        y = pin["at"][1] + (pin["rect"][1] + pin["rect"][3]) / 2
        left = pin["at"][0] + pin["rect"][0]
        if name in LANE_PORTS:
            if left - die[0] > 0:
                fail("pins", f"lane port {name} at ({x / dbu:.2f}, {y / dbu:.2f}) is not on the west edge")
        elif die[2] - x > PORT_CORNER_UM * dbu or y - die[1] > PORT_CORNER_UM * dbu:
            fail("pins", f"port {name} at ({x / dbu:.2f}, {y / dbu:.2f}) is outside the south-east corner's {PORT_CORNER_UM:.0f} um")
    report(f"{len(LANE_PORTS)} lane ports and {len(signal_pins) - len(LANE_PORTS)} others checked")

    # Check the layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    if settings.get("MAX_ROUTING_LAYER") != top_layer:
        fail("layers", f"the flow's MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {top_layer}")
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            wrong = sorted(set(pin["layers"]) - {supply_layer})
            if wrong or not pin["layers"]:
                fail("layers", f"supply pin {name} is on {' '.join(wrong) or 'no layer'}, not {supply_layer}")
        elif any(layer not in layers or layers.index(layer) > layers.index(top_layer) for layer in pin["layers"]):
            fail("layers", f"port {name} is on {' '.join(pin['layers'])}, above {top_layer}")
    above = sorted(layer for layer in design["special_layers"] if layer not in layers or layers.index(layer) > layers.index(supply_layer))
    if above:
        fail("layers", f"the power grid uses {' '.join(above)}, above {supply_layer}")
    report(f"signals up to {settings.get('MAX_ROUTING_LAYER')}, supply pins and grid up to {supply_layer}")

    check_scan(design, masters, settings)

    if failures:
        print(f"check_floorplan: FAILED, {len(failures)} failures")
        return 1
    print("check_floorplan: passed")
    return 0


def check_scan(design, masters, settings):
    components = design["components"]
    nets_of = defaultdict(dict)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst != "PIN":
                nets_of[inst][pin] = net
    port_net = {pin: net for net, pins in design["nets"].items() for inst, pin in pins if inst == "PIN"}

    def master_of(inst):
        return masters.get(components[inst][0]) if inst in components else None

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            master = master_of(inst)
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return inst, pin
            if inst == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                return "PIN", pin
        return None

    def prefix_entry(table, inst):
        name = components[inst][0]
        for entry in table:
            if name.startswith(entry[0]):
                return entry
        return None

    # Trace each scan flop's clock
    flops = sorted(inst for inst in components if master_of(inst) and "SCD" in master_of(inst)["pins"] and "SCE" in master_of(inst)["pins"])
    clock_of = {}
    inverted = {}
    for flop in flops:
        net = nets_of[flop].get("CLK")
        inversions = 0
        source = None
        for _ in range(64):
            found = driver(net) if net else None
            if found is None:
                break
            inst, pin = found
            if inst == "PIN":
                source = pin
                break
            entry = prefix_entry(CLOCK_CELLS, inst)
            if entry is None:
                fail("scan", f"clock of {flop} passes through {inst} ({components[inst][0]})")
                break
            inversions += entry[2]
            net = nets_of[inst].get(entry[1])
        if source is None:
            fail("scan", f"clock of {flop} reaches no port")
            continue
        clock_of[flop] = source
        inverted[flop] = inversions % 2 == 1

    # Follow each chain from its scan input
    def scan_sinks(net, seen):
        sinks = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                sinks.append(("PIN", pin))
            elif pin == "SCD" or (pin == "D" and components[inst][0] == settings.get("SCAN_LOCKUP_CELL")):
                sinks.append((inst, pin))
            else:
                entry = prefix_entry(SCAN_BUFFERS, inst)
                if entry and pin == entry[1] and inst not in seen:
                    seen.add(inst)
                    sinks.extend(scan_sinks(nets_of[inst].get(entry[2]), seen))
        return sinks

    chained = defaultdict(list)
    lockup = settings.get("SCAN_LOCKUP_CELL")
    for chain, clock, scan_in, scan_out in CHAINS:
        net = port_net.get(scan_in)
        order = []
        visited = set()
        ended = False
        while net is not None and len(order) <= len(components):
            sinks = [sink for sink in scan_sinks(net, set()) if sink != ("PIN", scan_in)]
            outputs = [sink for sink in sinks if sink == ("PIN", scan_out)]
            stages = [sink for sink in sinks if sink[0] != "PIN"]
            if len(stages) + len(outputs) != 1:
                fail("scan", f"chain {chain} forks or stops after {order[-1] if order else scan_in} ({len(stages)} scan inputs, {len(outputs)} outputs)")
                break
            if outputs:
                ended = True
                break
            inst = stages[0][0]
            if inst in visited:
                fail("scan", f"chain {chain} loops at {inst}")
                break
            visited.add(inst)
            order.append(inst)
            net = nets_of[inst].get("Q")
        if not ended:
            fail("scan", f"chain {chain} does not reach {scan_out} from {scan_in}")
        flops_in_chain = [inst for inst in order if inst in clock_of or inst in flops]
        for inst in order:
            chained[inst].append(chain)

        # Check domain and order
        wrong = [inst for inst in flops_in_chain if clock_of.get(inst) not in (None, clock)]
        if wrong:
            fail("scan", f"chain {chain} holds {len(wrong)} flops of another clock, such as {wrong[0]}")
        latches = [index for index, inst in enumerate(order) if components[inst][0] == lockup]
        falling = [index for index, inst in enumerate(order) if inverted.get(inst)]
        rising = [index for index, inst in enumerate(order) if inst in inverted and not inverted[inst]]
        if falling and latches != [0]:
            fail("scan", f"chain {chain} starts on the falling edge without a lockup latch at its head")
        elif latches and latches != [0]:
            fail("scan", f"chain {chain} has a lockup latch inside it")
        if falling and rising and max(falling) > min(rising):
            fail("scan", f"falling-edge flop {order[max(falling)]} follows rising-edge flops in chain {chain}")

        # Keep first synchronizer stages off the end
        if ended and flops_in_chain:
            last = flops_in_chain[-1]
            found = driver(nets_of[last].get("D"))
            while found and found[0] != "PIN" and prefix_entry(SCAN_BUFFERS, found[0]):
                found = driver(nets_of[found[0]].get(prefix_entry(SCAN_BUFFERS, found[0])[1]))
            source = found[0] if found and found[0] != "PIN" else None
            source_pins = master_of(source)["pins"] if source else {}
            if source and ("L_HI" in source_pins or "L_LO" in source_pins or clock_of.get(source, clock) != clock):
                fail("scan", f"chain {chain} ends on {last}, the first stage of a synchronizer")
        report(f"chain {chain} from {scan_in} to {scan_out}: {len(flops_in_chain)} flops, "
               f"{len(falling)} on the falling edge, {len(latches)} lockup latches")

    # Check that each scan flop is on one chain
    unchained = [flop for flop in flops if flop not in chained]
    doubled = [inst for inst, chains in chained.items() if len(chains) > 1]
    if unchained:
        fail("scan", f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    if doubled:
        fail("scan", f"{len(doubled)} scan flops are on two chains, such as {doubled[0]}")
    if settings.get("SCAN_CHAINS"):
        configured = settings["SCAN_CHAINS"].split()
        groups = {tuple(configured[index:index + 3]) for index in range(0, len(configured), 4)}
        if groups != {(clock, scan_in, scan_out) for _, clock, scan_in, scan_out in CHAINS}:
            fail("scan", f"the flow's SCAN_CHAINS ({settings['SCAN_CHAINS']}) differ from the two chains of the target")


if __name__ == "__main__":
    sys.exit(main())
