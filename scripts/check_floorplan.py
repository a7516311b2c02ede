#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

TARGET_UTILIZATION = 53.0
# The outline is sized for the finished layout, so a placement without the clock tree, the hold
# buffers on the macro inputs and later repair (about 4 points together) may lie this far below.
UTILIZATION_BELOW = 5.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.005
SHORTEST_ROW = 14.0
CHAIN_SPREAD_PCT = 2.0
TOP_LAYER = 6
PIN_SIDES = [
    ("enq_in_", "north"),
    ("enq_out_", "south"),
    ("upd_", "west"), ("res_", "west"), ("cfg_", "west"), ("drop_", "west"), ("init_done", "west"),
    ("mbist_", "west"), ("test_mode", "west"), ("scan_", "west"), ("clk", "west"), ("rst_n", "west"),
]
SUPPLY_PINS = ("VDD", "VSS")


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Sizes of every macro of the LEF files, and the x of each signal pin of the block macros."""
    sizes, pin_x, blocks = {}, {}, set()
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(name)
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "USE" and not words[1].startswith("SIGNAL"):
                    pin = None
                elif name in blocks and pin and words[0] == "RECT":
                    pin_x.setdefault(name, []).append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pin_x, blocks


def statements(text, section):
    start = re.search(r"^%s\s+\d+\s*;" % section, text, re.M)
    end = re.search(r"^END %s" % section, text, re.M)
    if not start or not end:
        return None
    return [s.strip() for s in text[start.end():end.start()].split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(v) / scale for v in die.groups()]

    design["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale))

    components = statements(text, "COMPONENTS")
    pins = statements(text, "PINS")
    nets = statements(text, "NETS")
    if components is None or pins is None or nets is None:
        raise ValueError("no COMPONENTS, PINS or NETS section")

    design["components"] = {}
    for statement in components:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        design["components"][match.group(1)] = (match.group(2), location)

    design["pins"] = {}
    for statement in pins:
        name = re.match(r"-\s+(\S+)", statement).group(1)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        places = re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["pins"][name] = (layers, [(int(x) / scale, int(y) / scale) for x, y, _ in places],
                                "USE POWER" in statement or "USE GROUND" in statement)

    design["nets"] = {}
    design["net_layers"] = {}
    for statement in nets:
        name = re.match(r"-\s+(\S+)", statement).group(1)
        head = statement.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["net_layers"][name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))

    special = statements(text, "SPECIALNETS") or []
    design["special_layers"] = {}
    for statement in special:
        name = re.match(r"-\s+(\S+)", statement).group(1)
        design["special_layers"][name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    return design


def layer_level(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 99


def placed_box(size, location):
    x, y, orientation = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(check, design, settings):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    check.expect(abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                 "outline %.2f x %.2f um is %.1f:1 with long edges north and south" % (width, height, ASPECT_RATIO))
    config_die = [float(v) for v in settings.get("DIE_AREA", "").split()]
    check.expect(config_die == design["die"], "DIE_AREA %s matches the layout's die" % settings.get("DIE_AREA"))


def check_macros(check, design, settings, sizes, pin_x, blocks):
    core = [float(v) for v in settings["CORE_AREA"].split()]
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    site_width, row_height = 0.054, 0.27

    macros = []
    for name, (master, location) in design["components"].items():
        if master in blocks:
            if location is None:
                check.expect(False, "macro %s is placed" % name)
                continue
            macros.append((placed_box(sizes[master], location), name, master, location[2]))
    check.expect(len(macros) > 0 and len(macros) % 2 == 0, "%d macros form facing pairs" % len(macros))
    macros.sort()

    for box, name, master, orientation in macros:
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        check.expect(inside, "macro %s lies inside the core" % name)
        on_grid = all(abs(v - round(v)) < 1e-3 for v in ((box[0] - core[0]) / site_width, (box[1] - core[1]) / row_height))
        check.expect(on_grid, "macro %s sits on the site and row grid" % name)

    # pins on the macro's own west edge face west unflipped (N) and east when mirrored (FN)
    for index in range(0, len(macros) - 1, 2):
        for (box, name, master, orientation), faces in ((macros[index], "east"), (macros[index + 1], "west")):
            width = sizes[master][0]
            pins_west = sum(pin_x[master]) / len(pin_x[master]) < width / 2
            flipped = orientation in ("FN", "S")
            side = "west" if pins_west != flipped else "east"
            check.expect(side == faces, "macro %s (%s) has its pins facing %s, toward its pair's channel" % (name, orientation, faces))

    # gaps between neighbours and to the core edges: closed, or wide enough for rows with taps
    edges = [core[0]] + [v for box, *_ in macros for v in (box[0], box[2])] + [core[2]]
    for index in range(0, len(edges), 2):
        left, right = edges[index], edges[index + 1]
        halos = (1 if index in (0, len(edges) - 2) else 2) * halo_x
        rows = right - left - halos
        check.expect(rows <= 0 or rows >= SHORTEST_ROW,
                     "gap of %.2f um between x %.2f and %.2f is closed or leaves rows of %.0f um or more" % (right - left, left, right, SHORTEST_ROW))
    short = [row for row in design["rows"] if row[3] * row[4] < SHORTEST_ROW - 1e-6]
    check.expect(not short, "no row piece is shorter than %.0f um (%d are)" % (SHORTEST_ROW, len(short)))

    # keep-out: no cell within the halo of a macro
    intruders = 0
    for name, (master, location) in design["components"].items():
        if master in blocks or location is None or master not in sizes:
            continue
        cell = placed_box(sizes[master], location)
        for box, *_ in macros:
            if cell[0] < box[2] + halo_x - 1e-6 and cell[2] > box[0] - halo_x + 1e-6 and \
               cell[1] < box[3] + halo_y - 1e-6 and cell[3] > box[1] - halo_y + 1e-6:
                intruders += 1
                break
    check.expect(intruders == 0, "no cell lies within %.1f x %.1f um of a macro (%d do)" % (halo_x, halo_y, intruders))
    return macros, core


def check_utilization(check, design, sizes, blocks, macros, core):
    unknown = sorted({master for master, _ in design["components"].values() if master not in sizes})
    check.expect(not unknown, "every cell has a LEF size (missing: %s)" % " ".join(unknown[:5]))
    fillers = ("FILLER", "DECAP")
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, _ in design["components"].values()
                    if master in sizes and master not in blocks and not master.startswith(fillers))
    macro_area = sum(sizes[master][0] * sizes[master][1] for _, _, master, _ in macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = 100.0 * (cell_area + macro_area) / core_area
    print("      cells and taps %.0f um2, macros %.0f um2, core %.0f um2" % (cell_area, macro_area, core_area))
    check.expect(TARGET_UTILIZATION - UTILIZATION_BELOW <= placed <= TARGET_UTILIZATION,
                 "utilization %.1f%% is between %.0f%% and %.0f%%" % (placed, TARGET_UTILIZATION - UTILIZATION_BELOW, TARGET_UTILIZATION))


def check_pins(check, design):
    x1, y1, x2, y2 = design["die"]
    wrong, unplaced, high = [], [], []
    for name, (layers, places, supply) in design["pins"].items():
        if supply:
            continue
        if not places or not layers:
            unplaced.append(name)
            continue
        if any(layer_level(layer) > TOP_LAYER for layer, *_ in layers):
            high.append(name)
        x, y = places[0]
        distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        side = min(distances, key=distances.get)
        wanted = next((s for prefix, s in PIN_SIDES if name.startswith(prefix)), None)
        if wanted is None or side != wanted:
            wrong.append("%s on the %s edge" % (name, side))
    check.expect(not unplaced, "every signal pin is placed (%d are not)" % len(unplaced))
    check.expect(not wrong, "every pin is on its side (%d are not%s)" % (len(wrong), ": " + ", ".join(wrong[:5]) if wrong else ""))
    check.expect(not high, "no signal pin is above M%d (%d are)" % (TOP_LAYER, len(high)))
    for supply in SUPPLY_PINS:
        layers = design["pins"].get(supply, ([], [], True))[0]
        check.expect(layers and all(layer == "M%d" % TOP_LAYER for layer, *_ in layers),
                     "supply pin %s is on M%d" % (supply, TOP_LAYER))


def check_layers(check, design, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    check.expect(layer_level(top) <= TOP_LAYER, "MAX_ROUTING_LAYER %s is M%d or below" % (top, TOP_LAYER))
    high = [net for net, layers in design["net_layers"].items() if any(layer_level(l) > TOP_LAYER for l in layers)]
    check.expect(not high, "no signal wire above M%d (%d nets)" % (TOP_LAYER, len(high)))
    high = [net for net, layers in design["special_layers"].items() if any(layer_level(l) > TOP_LAYER for l in layers)]
    check.expect(not high, "no supply wire above M%d (%d nets)" % (TOP_LAYER, len(high)))


def check_chains(check, design):
    masters = {name: master for name, (master, _) in design["components"].items()}
    scan_loads, buffer_loads, outputs, port_nets = {}, {}, {}, {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_nets[pin] = net
                if pin.startswith("scan_out"):
                    scan_loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = masters.get(instance, "")
            if (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                scan_loads.setdefault(net, []).append((instance, pin))
            elif (master.startswith("SDFH") and pin == "QN") or (master.startswith("DLL") and pin == "Q") or \
                    (master.startswith("BUF") and pin == "Y"):
                outputs[instance] = net
            elif master.startswith("BUF") and pin == "A":
                buffer_loads.setdefault(net, []).append(instance)

    # the next stage of a chain, through any buffers that repair put on the way
    def next_stages(net):
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            found.extend(scan_loads.get(current, []))
            pending.extend(outputs[buffer] for buffer in buffer_loads.get(current, []) if buffer in outputs)
        return found

    scan_flops = [name for name, master in masters.items() if master.startswith("SDFH")]
    chains = sorted(name for name in design["pins"] if re.match(r"scan_in\[\d+\]$", name))
    check.expect(len(chains) > 0, "%d scan chains declared" % len(chains))
    lengths, on_chain = [], set()
    for port in chains:
        index = re.search(r"\[(\d+)\]", port).group(1)
        net = port_nets.get(port)
        length, ended = 0, None
        while net is not None:
            following = [stage for stage in next_stages(net) if stage[0] not in on_chain]
            if len(following) != 1:
                break
            instance, pin = following[0]
            if instance == "PIN":
                ended = pin
                break
            on_chain.add(instance)
            if masters[instance].startswith("SDFH"):
                length += 1
            net = outputs.get(instance)
        check.expect(ended == "scan_out[%s]" % index, "chain %s runs from %s to scan_out[%s] (%d flops)" % (index, port, index, length))
        lengths.append(length)
    stitched = sum(1 for name in scan_flops if name in on_chain)
    check.expect(stitched == len(scan_flops), "every scan flop is on a chain (%d of %d)" % (stitched, len(scan_flops)))
    if lengths and max(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        check.expect(spread <= CHAIN_SPREAD_PCT, "chain lengths %s within %.0f%% (%.2f%%)" % (lengths, CHAIN_SPREAD_PCT, spread))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    args = parser.parse_args()

    check = Check()
    try:
        settings = read_config(args.config)
        for name in ("DIE_AREA", "CORE_AREA", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MAX_ROUTING_LAYER"):
            if name not in settings:
                raise ValueError("%s sets no %s" % (args.config, name))
        sizes, pin_x, blocks = read_lefs(args.lef)
        if not blocks:
            raise ValueError("no block macro in the LEF files")
        design = read_def(args.def_file)

        check_outline(check, design, settings)
        macros, core = check_macros(check, design, settings, sizes, pin_x, blocks)
        check_utilization(check, design, sizes, blocks, macros, core)
        check_pins(check, design)
        check_layers(check, design, settings)
        check_chains(check, design)
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError, AttributeError) as error:
        print("FAIL  the check could not run: %s: %s" % (type(error).__name__, error))
        return 1

    if check.failures:
        print("check_floorplan: %d of the targets missed" % len(check.failures))
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
