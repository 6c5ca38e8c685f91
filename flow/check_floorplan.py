#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level: check_floorplan.py LEVEL DEF LEF..."""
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


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in LEVELS:
        sys.exit(__doc__)
    level, def_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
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
    check_scan(design, masters, target, report)

    for breach in report.breaches:
        print(f"{level} FAIL {breach}")
    print(f"{level}: {'FAIL' if report.breaches else 'PASS'}, {len(report.breaches)} breaches in {def_path}")
    sys.exit(1 if report.breaches else 0)


if __name__ == "__main__":
    main()
