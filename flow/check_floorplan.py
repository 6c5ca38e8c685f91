#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level: check_floorplan.py LEVEL DEF LEF... [--pins-from DEF]"""
import math
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
QUARTER_TURNS = {"E", "W", "FE", "FW"}
EDGE_TOLERANCE = 0.5
ALIGN_TOLERANCE = 0.01

# Targets of each level. The flow's own settings are read from its scripts and held to these.
LEVELS = {
    "rbc_lane": {
        "settings": ["flow/rbc_lane/config.tcl"],
        "start_utilization": 0.52,
        # 52% at the first synthesis; scan flops, repair and port buffers take it some points higher,
        # and the late change needs the rest.
        "placed_utilization": 0.60,
        "signal_layer": "M6",
        "supply_layer": "M6",
        "chains": 4,
    },
    "rbc_top": {
        "settings": ["flow/rbc_top/config.tcl", "flow/rbc_top/floorplan.tcl"],
        "placed_utilization": 0.60,
        "signal_layer": "M7",
        "supply_layer": "M9",
        "chains": 19,
        "channel": 12.0,
    },
    "rbc_lane_e": {
        "settings": ["flow/rbc_lane/reve.tcl", "flow/rbc_lane/config.tcl"],
        "start_utilization": 0.52,
        "placed_utilization": 0.60,
        "signal_layer": "M6",
        "supply_layer": "M6",
        "chains": 4,
    },
    "rbc_top_e": {
        "settings": ["flow/rbc_top/reve.tcl", "flow/rbc_top/config.tcl", "flow/rbc_top/floorplan.tcl"],
        "placed_utilization": 0.60,
        "signal_layer": "M7",
        "supply_layer": "M9",
        "chains": 19,
        "channel": 12.0,
    },
    # Revision H's top is checked against the plan's derived figures, not against its floorplan script,
    # and its signal pins other than the bus against revision G's layout (--pins-from).
    "rbc_top_h": {
        "settings": ["flow/rbc_top/config.tcl", "flow/rbc_top/floorplan_h.tcl"],
        "placed_utilization": 0.60,
        "signal_layer": "M7",
        "supply_layer": "M9",
        "chains": 19,
        "channel": 12.0,
        "die_width": 327.168,
        "lane_origin": (4.032, 37.44),
        "lane_pitch": 82.368,
        "north_margin": 2.0,
        "row_height": 0.27,
        "core_margin": 1.08,
        "macro_halo": 2.0,
        "bus_column_sites": 16,
        "site_width": 0.054,
        "file_master": "fakeregfile_64x64",
        "file_channel": 11.0,
        "reference_pins": True,
    },
}


def read_settings(paths):
    values = {}
    for path in paths:
        with open(path) as text:
            for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", text.read(), re.M):
                values.setdefault(name, value)
    return values


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "CORE", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "shapes": []}
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin:
                    box = tuple(float(word) for word in words[1:5])
                    masters[name]["pins"][pin]["shapes"].append((layer, box))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(), "wire_layers": set()}
    with open(path) as text:
        content = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content).groups()]
    design["die"] = die
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", content, re.M):
        x0, y0 = float(x) / units, float(y) / units
        design["rows"].append((x0, y0, x0 + int(count) * float(step) / units))

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), content, re.M | re.S)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            design["components"][name] = (master, float(x) / units, float(y) / units, orient)
    for entry in section("PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not found or "+ SPECIAL" in entry:
            continue
        shape = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if shape and place:
            layer, *box = shape.groups()
            x, y = (float(value) / units for value in place.groups())
            box = [float(value) / units for value in box]
            design["pins"][found.group(1)] = (layer, x + box[0], y + box[1], x + box[2], y + box[3])
        else:
            design["pins"][found.group(1)] = None
    for entry in section("NETS").split(";\n"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found:
            continue
        design["nets"][found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section("SPECIALNETS")))
    return design


class Report:
    def __init__(self, level):
        self.level = level
        self.breaches = []

    def fail(self, check, message):
        self.breaches.append(f"{check}: {message}")

    def note(self, check, message):
        print(f"{self.level} {check}: {message}")


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def component_box(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    if orient in QUARTER_TURNS:
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def edge_of(design, box):
    left, bottom, right, top = design["die"]
    if box[0] <= left + EDGE_TOLERANCE:
        return "west"
    if box[2] >= right - EDGE_TOLERANCE:
        return "east"
    if box[1] <= bottom + EDGE_TOLERANCE:
        return "south"
    if box[3] >= top - EDGE_TOLERANCE:
        return "north"
    return "inside"


def check_settings(level, target, settings, report):
    layers = settings.get("signal_layers", "")
    top_layer = layers.split("-")[-1]
    if layer_index(top_layer) < 0 or layer_index(top_layer) > layer_index(target["signal_layer"]):
        report.fail("settings", f"signal_layers {layers or 'missing'}, limit {target['signal_layer']}")
    if "start_utilization" in target:
        start = float(settings.get("target_utilization", "nan"))
        if abs(start - target["start_utilization"]) > 0.005:
            report.fail("settings", f"target_utilization {start}, planned {target['start_utilization']}")
    if "channel" in target and float(settings.get("channel", "inf")) > target["channel"]:
        report.fail("settings", f"lane channel {settings.get('channel')} um, limit {target['channel']}")


def check_utilization(design, masters, target, report, lanes):
    cells = 0.0
    memories = 0.0
    for name, (master, *_) in design["components"].items():
        width, height = masters[master]["size"]
        if masters[master]["class"] == "BLOCK":
            if name not in lanes:
                memories += width * height
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            cells += width * height
    if lanes:
        # At the top the lanes take the north; cells and memories share the rows of the south strip.
        core = sum(right - x for x, y, right in design["rows"]) * 0.27 + memories
    else:
        core = (max(right for *_, right in design["rows"]) - min(x for x, *_ in design["rows"])) * \
            (max(y for _, y, _ in design["rows"]) + 0.27 - min(y for _, y, _ in design["rows"]))
    utilization = (cells + memories) / core
    report.note("utilization", f"{100 * utilization:.1f}% ({cells:.0f} um2 cells, {memories:.0f} um2 macros, "
                f"{core:.0f} um2 core)")
    if utilization > target["placed_utilization"]:
        report.fail("utilization", f"{100 * utilization:.1f}% over {100 * target['placed_utilization']:.0f}%")


def check_macros(design, masters, settings, report, lanes):
    halo = float(settings.get("macro_halo", "0"))
    blocks = [name for name, (master, *_) in design["components"].items() if masters[master]["class"] == "BLOCK"]
    for name in blocks:
        orient = design["components"][name][3]
        if orient in QUARTER_TURNS or (name in lanes and orient != "N"):
            report.fail("orientation", f"{name} is placed {orient}")
    boxes = {name: component_box(design, masters, name) for name in blocks}
    for index, first in enumerate(blocks):
        for second in blocks[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                report.fail("keep-out", f"{first} overlaps {second}")
    intruders = 0
    for name, (master, *_) in design["components"].items():
        if masters[master]["class"] == "BLOCK" or master.startswith("TAPCELL"):
            continue
        cell = component_box(design, masters, name)
        for block in blocks:
            box = boxes[block]
            if cell[0] < box[2] + halo and box[0] - halo < cell[2] and cell[1] < box[3] + halo and box[1] - halo < cell[3]:
                intruders += 1
                if intruders <= 5:
                    report.fail("keep-out", f"{name} within {halo} um of {block}")
    report.note("macros", f"{len(blocks)} blocks, keep-out {halo} um, {intruders} cells inside")


def check_pins(level, design, masters, report, lanes):
    sides = {}
    for port, shape in design["pins"].items():
        if shape is None:
            report.fail("pins", f"{port} is not placed")
            continue
        sides[port] = edge_of(design, shape[1:])
    bus_in = sorted((port for port in sides if port.startswith("pt_in[")), key=lambda port: int(port[6:-1]))
    for port in bus_in:
        bit = port[6:-1]
        if sides[port] != "west":
            report.fail("pins", f"{port} on the {sides[port]} edge, not west")
        if sides.get(f"pt_out[{bit}]") != "east":
            report.fail("pins", f"pt_out[{bit}] on the {sides.get(f'pt_out[{bit}]')} edge, not east")
            continue
        west_y = pin_center(design["pins"][port][1:])[1]
        east_y = pin_center(design["pins"][f"pt_out[{bit}]"][1:])[1]
        if lanes:
            # The top's bus pins stand level with the westmost lane's pt_in and the eastmost lane's pt_out.
            for lane, lane_port, pin_y in ((lanes[0], port, west_y), (lanes[-1], f"pt_out[{bit}]", east_y)):
                master, x, y, _ = design["components"][lane]
                layer, box = masters[master]["pins"][lane_port]["shapes"][0]
                if abs(y + (box[1] + box[3]) / 2 - pin_y) > ALIGN_TOLERANCE:
                    report.fail("pins", f"{lane_port} at y {pin_y:.3f}, {lane}/{lane_port} at {y + (box[1] + box[3]) / 2:.3f}")
        elif abs(west_y - east_y) > ALIGN_TOLERANCE:
            report.fail("pins", f"bus bit {bit} at y {west_y:.3f} west and {east_y:.3f} east")
    for port, side in sides.items():
        if not port.startswith("pt_") and side != "south":
            report.fail("pins", f"{port} on the {side} edge, not south")
    if lanes:
        events = [pin_center(design["pins"][port][1:])[0] for port in sides if port.startswith("ev_")]
        bitmap = [pin_center(design["pins"][port][1:])[0] for port in sides if port.startswith("bm_")]
        if events and bitmap and max(events) >= min(bitmap):
            report.fail("pins", "event pins reach east of the bitmap pins")
    report.note("pins", f"{len(sides)} placed, {len(bus_in)} bus bits")


def check_layers(design, target, report):
    for port, shape in design["pins"].items():
        if shape and layer_index(shape[0]) > layer_index(target["signal_layer"]):
            report.fail("layers", f"pin {port} on {shape[0]}, above {target['signal_layer']}")
    for layer in design["wire_layers"]:
        if layer_index(layer) > layer_index(target["signal_layer"]):
            report.fail("layers", f"signal wires on {layer}, above {target['signal_layer']}")
    for layer in design["special_layers"]:
        if layer_index(layer) > layer_index(target["supply_layer"]):
            report.fail("layers", f"supply wires on {layer}, above {target['supply_layer']}")


def check_channels(design, masters, target, report, lanes):
    boxes = sorted(component_box(design, masters, lane) for lane in lanes)
    if len({box[1] for box in boxes}) > 1:
        report.fail("channels", "the lanes are not in one row")
    gaps = [after[0] - before[2] for before, after in zip(boxes, boxes[1:])]
    for gap in gaps:
        if not 0 < gap <= target["channel"]:
            report.fail("channels", f"channel of {gap:.3f} um, limit {target['channel']}")
    report.note("channels", ", ".join(f"{gap:.3f}" for gap in gaps) + " um")


def check_scan(design, masters, target, report):
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            key = (inst, pin)
            if inst == "PIN":
                direction = "OUTPUT" if pin.startswith("scan_out") else "INPUT"
                (drivers if direction == "INPUT" else loads).setdefault(net, []).append(key)
                continue
            master = design["components"].get(inst, ("",))[0]
            direction = masters.get(master, {"pins": {}})["pins"].get(pin, {}).get("direction", "INPUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append(key)
    net_of = {term: net for net, terms in design["nets"].items() for term in terms}

    def output_net(inst, pin):
        return net_of.get((inst, pin))

    def next_step(net, depth=0):
        # From a net on the chain: a scan input, the chain's port, a lane's scan input, or through buffers.
        # Setup repair may put up to five buffers between a flop's output and the next scan input where
        # that output also drives logic (revision E's lane), so the search goes eight deep.
        candidates = loads.get(net, [])
        for inst, pin in candidates:
            if pin == "SI" or inst == "PIN":
                return inst, pin
        for inst, pin in candidates:
            master = design["components"].get(inst, ("",))[0]
            if masters.get(master, {}).get("class") == "BLOCK" and pin.startswith("scan_in"):
                return inst, pin
        if depth < 8:
            for inst, pin in candidates:
                master = design["components"].get(inst, ("",))[0]
                if re.match(r"(BUF|INV|HB)", master):
                    found = next_step(output_net(inst, "Y"), depth + 1)
                    if found:
                        return found
        return None

    scan_flops = {name for name, (master, *_) in design["components"].items() if master.startswith("SDF")}
    on_chain = set()
    summary = []
    chains = sorted((port for port in design["pins"] if port.startswith("scan_in[")), key=lambda port: int(port[8:-1]))
    for port in chains:
        index = port[8:-1]
        net = net_of.get(("PIN", port))
        flops = 0
        through = []
        for _ in range(len(design["components"]) + 1):
            step = next_step(net) if net else None
            if step is None:
                report.fail("scan", f"chain {index} breaks after {flops} flops")
                break
            inst, pin = step
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    report.fail("scan", f"chain {index} ends at {pin}")
                break
            if pin == "SI":
                flops += 1
                on_chain.add(inst)
                net = output_net(inst, "QN") or output_net(inst, "Q")
            else:
                through.append(inst)
                net = output_net(inst, pin.replace("scan_in", "scan_out"))
        if flops == 0 and not through:
            report.fail("scan", f"chain {index} holds no flop")
        summary.append(f"{index}: {flops}" + (f" and {'+'.join(through)}" if through else ""))
    report.note("scan", f"{len(chains)} chains, flops by chain {', '.join(summary)}")
    if len(chains) != target["chains"]:
        report.fail("scan", f"{len(chains)} chains, planned {target['chains']}")
    missing = scan_flops - on_chain
    if missing:
        report.fail("scan", f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")


def read_named_rows(path):
    with open(path) as text:
        content = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    rows = {}
    for name, x, y, count, step in re.findall(
            r"^ROW (\S+) \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", content, re.M):
        rows[name] = (float(x) / units, float(y) / units, int(count), int(count) * float(step) / units)
    return rows


def near(value, planned, tolerance=0.001):
    return abs(value - planned) <= tolerance


def pin_side(masters, master, orient):
    """The edge that a macro's signal pins stand on once placed: west, east or mixed."""
    width = masters[master]["size"][0]
    edges = set()
    for pin, entry in masters[master]["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        for layer, box in entry["shapes"]:
            edges.add("west" if box[2] <= EDGE_TOLERANCE else "east" if box[0] >= width - EDGE_TOLERANCE else "inside")
    if len(edges) != 1 or "inside" in edges:
        return "mixed"
    side = edges.pop()
    if orient in ("FN", "S"):
        side = {"west": "east", "east": "west"}[side]
    return side


def check_lane_row(design, masters, target, report, lanes):
    left, bottom, right, top = design["die"]
    if not near(right - left, target["die_width"]):
        report.fail("die", f"width {right - left:.3f} um, planned {target['die_width']:.3f}")
    if len(lanes) != 4:
        report.fail("lanes", f"{len(lanes)} lanes, planned 4")
        return
    origin_x, origin_y = target["lane_origin"]
    for index, lane in enumerate(lanes):
        master, x, y, orient = design["components"][lane]
        planned_x = origin_x + index * target["lane_pitch"]
        if lane != f"u_lane{index}" or not near(x, planned_x) or not near(y, origin_y) or orient != "N":
            report.fail("lanes", f"{lane} at ({x:.3f}, {y:.3f}) {orient}, planned u_lane{index} at "
                        f"({planned_x:.3f}, {origin_y:.3f}) N")
    lane_height = masters[design["components"][lanes[0]][0]]["size"][1]
    rows = math.ceil((origin_y + lane_height + target["north_margin"]) / target["row_height"] - 1e-6)
    if not near(top - bottom, rows * target["row_height"]):
        report.fail("die", f"height {top - bottom:.3f} um, planned {rows} rows of {target['row_height']} um "
                    f"({rows * target['row_height']:.3f})")
    report.note("die", f"{right - left:.3f} x {top - bottom:.3f} um ({(right - left) * (top - bottom):.0f} um2), "
                f"lanes from ({origin_x:.3f}, {origin_y:.3f}) every {target['lane_pitch']:.3f} um")


def check_bus_columns(design, masters, target, report, lanes, rows):
    if len(lanes) != 4:
        return
    core_left = design["die"][0] + target["core_margin"]
    core_right = design["die"][2] - target["core_margin"]
    columns = {}
    for side in ("west", "east"):
        found = {name: row for name, row in rows.items() if name.startswith(f"bus_{side}_")}
        if not found:
            report.fail("bus columns", f"no {side} column")
            continue
        for name, (x, y, count, width) in sorted(found.items()):
            if count != target["bus_column_sites"]:
                report.fail("bus columns", f"row {name} of {count} sites, planned {target['bus_column_sites']}")
            edge = x if side == "west" else x + width
            if not near(edge, core_left if side == "west" else core_right, target["site_width"]):
                report.fail("bus columns", f"row {name} from x {x:.3f} to {x + width:.3f} um, off the core's {side} edge")
        heights = sorted(y for x, y, count, width in found.values())
        for below, above in zip(heights, heights[1:]):
            if not near(above - below, target["row_height"]):
                report.fail("bus columns", f"the {side} column has a gap from y {below:.3f} to {above:.3f} um")
                break
        if len({(x, width) for x, y, count, width in found.values()}) > 1:
            report.fail("bus columns", f"the {side} column's rows do not line up")
        x0 = min(x for x, y, count, width in found.values())
        x1 = max(x + width for x, y, count, width in found.values())
        columns[side] = (x0, heights[0], x1, heights[-1] + target["row_height"], heights)
        taps = [name for name in design["components"] if name.startswith(f"bus_tap_{side}_")]
        if len(taps) != len(found):
            report.fail("bus columns", f"{len(taps)} taps in the {side} column of {len(found)} rows")
    if len(columns) < 2:
        return
    if columns["west"][4] != columns["east"][4]:
        report.fail("bus columns", "the west and east columns stand on different rows")

    # The columns reach every bus pin of the outer lanes, a halo away from them
    for side, lane, prefix in (("west", lanes[0], "pt_in["), ("east", lanes[-1], "pt_out[")):
        master, lane_x, lane_y, _ = design["components"][lane]
        x0, y0, x1, y1, _ = columns[side]
        pins = [lane_y + pin_center(entry["shapes"][0][1])[1]
                for pin, entry in masters[master]["pins"].items() if pin.startswith(prefix)]
        outside = [y for y in pins if not y0 <= y <= y1]
        if not pins or outside:
            report.fail("bus columns", f"the {side} column from y {y0:.3f} to {y1:.3f} um misses "
                        f"{len(outside) if pins else 'all'} of {lane}'s {prefix[:-1]} pins")
        gap = lane_x - x1 if side == "west" else x0 - (lane_x + masters[master]["size"][0])
        if gap < target["macro_halo"] - 0.001:
            report.fail("bus columns", f"the {side} column stands {gap:.3f} um from {lane}, halo {target['macro_halo']}")

    # Every bus port buffer stands in its side's column
    buffers = 0
    strays = 0
    for name, (master, x, y, orient) in design["components"].items():
        side = "west" if name.startswith("pt_in_buffer") else "east" if name.startswith("pt_out_buffer") else None
        if side is None:
            continue
        buffers += 1
        box = component_box(design, masters, name)
        x0, y0, x1, y1, _ = columns[side]
        if box[0] < x0 - 0.001 or box[2] > x1 + 0.001 or box[1] < y0 - 0.001 or box[3] > y1 + 0.001:
            strays += 1
            if strays <= 5:
                report.fail("bus columns", f"{name} at ({x:.3f}, {y:.3f}) is outside the {side} column")
    if strays > 5:
        report.fail("bus columns", f"{strays} bus buffers in all are outside their column")
    if not buffers:
        report.fail("bus columns", "no bus port buffers")
    west, east = columns["west"], columns["east"]
    report.note("bus columns", f"{len(west[4])} rows a side from y {west[1]:.3f} to {west[3]:.3f} um, "
                f"x {west[0]:.3f} to {west[2]:.3f} and {east[0]:.3f} to {east[2]:.3f} um, {buffers} bus buffers")


def check_file_row(design, masters, target, report, lanes):
    file_master = target["file_master"]
    if file_master not in masters:
        report.fail("macro row", f"no LEF for {file_master}")
        return
    width = masters[file_master]["size"][0]
    core_bottom = design["die"][1] + target["core_margin"]
    core_right = design["die"][2] - target["core_margin"]
    core_left = design["die"][0] + target["core_margin"]
    by_name = {name.replace("\\", ""): name for name in design["components"]}

    # Exactly the lanes, the event FIFO's pair and the eight output files are macros
    files = []
    for lane in range(4):
        for number in (0, 1):
            name = by_name.get(f"u_out_asm.g_lane[{lane}].g_file[{number}].u_file.u_macro")
            if name is None or design["components"][name][0] != file_master:
                report.fail("macro row", f"no {file_master} of lane {lane}, file {number}")
                return
            files.append((lane, number, name))
    fifo = sorted((name for plain, name in by_name.items()
                   if plain.startswith("u_fifo.") and design["components"][name][0] == file_master),
                  key=lambda name: design["components"][name][1])
    expected = set(lanes) | set(fifo) | {name for _, _, name in files}
    for name, (master, *_) in design["components"].items():
        if masters[master]["class"] == "BLOCK" and name not in expected:
            report.fail("macro row", f"{name} ({master}) is a macro of no planned place")
    if len(fifo) != 2:
        report.fail("macro row", f"{len(fifo)} event FIFO files, planned 2")
        return

    # One row at the core's bottom, lane 0's pair westmost, each pair facing its channel, pairs back to back
    row_y = design["components"][files[0][2]][2]
    if not 0 <= row_y - core_bottom < target["row_height"]:
        report.fail("macro row", f"files at y {row_y:.3f} um, not at the core's bottom ({core_bottom:.3f})")
    previous = None
    for lane, number, name in files:
        master, x, y, orient = design["components"][name]
        name = name.replace("\\", "")
        planned = "FN" if number == 0 else "N"
        facing = "east" if number == 0 else "west"
        if not near(y, row_y):
            report.fail("macro row", f"{name} at y {y:.3f} um, the row at {row_y:.3f}")
        if orient != planned:
            report.fail("macro row", f"{name} is placed {orient}, not {planned}")
        elif pin_side(masters, master, orient) != facing:
            report.fail("macro row", f"{name} has its pins on the {pin_side(masters, master, orient)} edge, not {facing}")
        if previous is not None:
            gap = x - (previous + width)
            planned_gap = target["file_channel"] if number == 1 else 0.0
            if not near(gap, planned_gap):
                report.fail("macro row", f"{name} at x {x:.3f} um, {gap:.3f} um from its west neighbour, "
                            f"planned {planned_gap:.3f}")
        previous = x
    row_start = design["components"][files[0][2]][1]
    if not near(previous + width, core_right, EDGE_TOLERANCE):
        report.fail("macro row", f"the row ends at x {previous + width:.3f} um, the core at {core_right:.3f}")

    # The event FIFO's facing pair in the south-west corner, west of the row
    for name, planned, facing in zip(fifo, ("FN", "N"), ("east", "west")):
        master, x, y, orient = design["components"][name]
        name = name.replace("\\", "")
        if orient != planned or pin_side(masters, master, orient) != facing:
            report.fail("macro row", f"{name} is placed {orient} with its pins {pin_side(masters, master, orient)}, "
                        f"planned {planned} facing {facing}")
        if not near(y, row_y) or x + width > row_start:
            report.fail("macro row", f"{name} at ({x:.3f}, {y:.3f}) is not in the row west of the output files")
    if not near(design["components"][fifo[0]][1], core_left, EDGE_TOLERANCE):
        report.fail("macro row", f"{fifo[0]} at x {design['components'][fifo[0]][1]:.3f} um, not at the core's west edge")
    report.note("macro row", f"output files from x {row_start:.3f} to {previous + width:.3f} um at y {row_y:.3f} um, "
                f"event FIFO from x {design['components'][fifo[0]][1]:.3f} um")


def check_reference_pins(design, reference, report):
    moved = []
    for port, shape in reference["pins"].items():
        if port.startswith("pt_"):
            continue
        here = design["pins"].get(port)
        if here is None or shape is None or here[0] != shape[0] or \
                any(not near(a, b, ALIGN_TOLERANCE) for a, b in zip(here[1:], shape[1:])):
            moved.append(port)
            if len(moved) <= 5:
                report.fail("pins", f"{port} at {here}, revision G's at {shape}")
    extra = [port for port in design["pins"] if port not in reference["pins"]]
    for port in extra[:5]:
        report.fail("pins", f"{port} is no pin of revision G's layout")
    report.note("pins", f"{len(reference['pins']) - len(moved) - sum(port.startswith('pt_') for port in reference['pins'])} "
                f"pins besides the bus at revision G's place, {len(moved)} elsewhere")


def main():
    arguments = sys.argv[1:]
    reference_path = None
    if "--pins-from" in arguments:
        at = arguments.index("--pins-from")
        reference_path = arguments[at + 1] if at + 1 < len(arguments) else None
        del arguments[at:at + 2]
        if reference_path is None:
            sys.exit(__doc__)
    sys.argv[1:] = arguments
    if len(sys.argv) < 4 or sys.argv[1] not in LEVELS:
        sys.exit(__doc__)
    level, def_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    if LEVELS[level].get("reference_pins") and reference_path is None:
        sys.exit(f"{level}: no layout to take the pins from (--pins-from DEF)")
    target = LEVELS[level]
    report = Report(level)
    settings = read_settings(target["settings"])
    masters = read_lefs(lef_paths)
    design = read_def(def_path)
    unknown = {master for master, *_ in design["components"].values()} - set(masters)
    if unknown:
        sys.exit(f"{level}: no LEF for {', '.join(sorted(unknown))}")
    lanes = sorted((name for name, (master, *_) in design["components"].items() if master == "rbc_lane"),
                   key=lambda name: design["components"][name][1])

    check_settings(level, target, settings, report)
    check_utilization(design, masters, target, report, lanes)
    check_macros(design, masters, settings, report, lanes)
    check_pins(level, design, masters, report, lanes)
    check_layers(design, target, report)
    if lanes:
        check_channels(design, masters, target, report, lanes)
    if "lane_origin" in target:
        check_lane_row(design, masters, target, report, lanes)
        check_bus_columns(design, masters, target, report, lanes, read_named_rows(def_path))
        check_file_row(design, masters, target, report, lanes)
        check_reference_pins(design, read_def(reference_path), report)
    check_scan(design, masters, target, report)

    for breach in report.breaches:
        print(f"{level} FAIL {breach}")
    print(f"{level}: {'FAIL' if report.breaches else 'PASS'}, {len(report.breaches)} breaches in {def_path}")
    sys.exit(1 if report.breaches else 0)


if __name__ == "__main__":
    main()
