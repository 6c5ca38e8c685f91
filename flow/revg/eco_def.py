#!/usr/bin/env python3
"""DEF steps of revision G's ECO: a scratch DEF in which every net but the changed ones is held as special
wiring, and the patched DEF with the changed nets' new routing spliced in."""

import argparse
import re
import sys


class DefError(Exception):
    pass


def read_sections(path):
    """The file's lines, and the first and last line of its NETS and SPECIALNETS sections."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    bounds = {}
    for number, line in enumerate(lines):
        for section in ("NETS", "SPECIALNETS"):
            if re.match(rf"^{section} \d+ ;", line):
                bounds.setdefault(section, [number, None])
            elif line.strip() == f"END {section}":
                if section not in bounds:
                    raise DefError(f"{path}: END {section} before its start")
                bounds[section][1] = number
    for section in ("NETS", "SPECIALNETS"):
        if section not in bounds or bounds[section][1] is None:
            raise DefError(f"{path}: no complete {section} section")
    return lines, bounds


def statements(lines, first, last):
    """Each '- name ... ;' statement of a section as (name, text)."""
    result = []
    current = []
    for line in lines[first + 1:last]:
        if not current and not line.strip():
            continue
        if not current and not line.lstrip().startswith("- "):
            raise DefError(f"unparsed line outside a statement: {line.strip()[:80]}")
        current.append(line)
        if line.rstrip().endswith(";"):
            text = "\n".join(current)
            result.append((text.split()[1], text))
            current = []
    if current:
        raise DefError("a statement has no closing ';'")
    return result


def layer_widths(tech_lef):
    """Default wire width of each routing layer in DEF units (1000 a micron)."""
    widths = {}
    layer = None
    routing = False
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif words[0] == "TYPE" and layer:
                routing = words[1] == "ROUTING"
            elif words[0] == "WIDTH" and layer and routing and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    if not widths:
        raise DefError(f"{tech_lef}: no routing layer width")
    return widths


def nondefault_widths(lines):
    rules = {}
    rule = None
    for line in lines:
        words = line.split()
        if words[:1] == ["-"] and len(words) == 2:
            rule = words[1]
        elif rule and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules.setdefault(rule, {})[words[2]] = int(words[words.index("WIDTH") + 1])
        elif words[:1] == ["END"]:
            rule = None
        if line.strip() == "END NONDEFAULTRULES":
            break
    return rules


def split_net(text):
    """Connectivity and options before the routing, the routing tokens, and the options after it."""
    body = text.strip()
    if not body.endswith(";"):
        raise DefError("statement without ';'")
    body = body[:-1]
    index = body.find("+ ROUTED")
    if index < 0:
        return body, [], ""
    head, routing = body[:index], body[index + len("+ ROUTED"):]
    tail = ""
    match = re.search(r"\+ (?!ROUTED)[A-Z]", routing)
    if match:
        routing, tail = routing[:match.start()], routing[match.start():]
    return head, routing.split(), tail


def via_layers(tech_lef, lines):
    """Bottom metal, cut and top metal of every via of the technology LEF and of the DEF's VIAS section."""
    def ordered(layers):
        metals = sorted((layer for layer in layers if re.match(r"^M\d+$|^Pad$", layer)),
                        key=lambda name: 10 if name == "Pad" else int(name[1:]))
        cuts = [layer for layer in layers if layer.startswith("V")]
        if len(metals) != 2 or len(cuts) != 1:
            raise DefError(f"a via with layers {' '.join(layers)}")
        return metals[0], cuts[0], metals[1]

    vias = {}
    name, layers = None, []
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["VIA"] and len(words) >= 2:
                name, layers = words[1], []
            elif name and words[:1] == ["LAYER"]:
                layers.append(words[1])
            elif name and words[:2] == ["END", name]:
                vias[name] = ordered(layers)
                name = None
    inside = False
    for line in lines:
        if re.match(r"^VIAS \d+ ;", line):
            inside = True
            continue
        if line.strip() == "END VIAS":
            break
        if not inside:
            continue
        words = line.split()
        if words[:1] == ["-"]:
            name, layers = words[1], []
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers = words[index + 1:index + 4]
        layers += [words[index + 1] for index, word in enumerate(words) if word == "RECT" and words[index + 1] != "("]
        if name and line.rstrip().endswith(";"):
            vias[name] = ordered(sorted(set(layers)))
            name = None
    return vias


class Element:
    """One statement of a net's regular routing: a segment, a via or a patch."""

    def __init__(self, kind, layer, text, rect=None, point=None, via=None):
        self.kind, self.layer, self.text = kind, layer, text
        self.rect, self.point, self.via = rect, point, via


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def parse_routing(name, tokens, widths, rule_widths, vias):
    elements = []
    position = 0

    def point(previous):
        nonlocal position
        if tokens[position] != "(" or tokens[position + 3] != ")":
            raise DefError(f"{name}: point expected at '{' '.join(tokens[position:position + 4])}'")
        x = previous[0] if tokens[position + 1] == "*" else int(tokens[position + 1])
        y = previous[1] if tokens[position + 2] == "*" else int(tokens[position + 2])
        position += 4
        return x, y

    while position < len(tokens):
        if position > 0:
            if tokens[position] != "NEW":
                raise DefError(f"{name}: NEW expected at '{tokens[position]}'")
            position += 1
        begin = position
        layer = tokens[position]
        position += 1
        tapered = tokens[position] == "TAPER"
        if tapered:
            position += 1
        if layer not in widths:
            raise DefError(f"{name}: unknown routing layer {layer}")
        width = widths[layer] if tapered or layer not in rule_widths else rule_widths[layer]
        points = [point((None, None))]
        via = patch = None
        while position < len(tokens) and tokens[position] != "NEW":
            if tokens[position] == "(":
                points.append(point(points[-1]))
            elif tokens[position] == "RECT":
                position += 1
                if tokens[position] != "(" or tokens[position + 5] != ")":
                    raise DefError(f"{name}: bad patch")
                patch = [int(value) for value in tokens[position + 1:position + 5]]
                position += 6
            elif re.match(r"^[A-Za-z_]\w*$", tokens[position]) and via is None:
                via = tokens[position]
                position += 1
            else:
                raise DefError(f"{name}: unparsed routing token '{tokens[position]}'")
        text = " ".join(tokens[begin:position])
        x, y = points[0]
        if patch is not None:
            if len(points) != 1 or via is not None:
                raise DefError(f"{name}: a patch inside a path")
            elements.append(Element("patch", layer, text, rect=(x + patch[0], y + patch[1], x + patch[2], y + patch[3]),
                                    point=(x, y)))
        elif via is not None:
            if len(points) != 1:
                raise DefError(f"{name}: a via inside a path")
            if via not in vias:
                raise DefError(f"{name}: unknown via {via}")
            elements.append(Element("via", layer, text, point=(x, y), via=vias[via]))
        elif len(points) == 2:
            half = width // 2
            (x1, y1), (x2, y2) = points
            rect = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            element = Element("segment", layer, text, rect=rect, point=points)
            element.width = width
            elements.append(element)
        else:
            raise DefError(f"{name}: a path of {len(points)} points")
    return elements


def touches(first, second):
    """Whether two elements of one net are joined."""
    if first.kind == "via" and second.kind == "via":
        return first.point == second.point and bool({first.via[0], first.via[2]} & {second.via[0], second.via[2]})
    if first.kind == "via" or second.kind == "via":
        via, other = (first, second) if first.kind == "via" else (second, first)
        return other.layer in (via.via[0], via.via[2]) and inside(via.point, other.rect)
    return first.layer == second.layer and overlaps(first.rect, second.rect)


def touches_pin(element, pin):
    layer, rect = pin
    if element.kind == "via":
        return layer in (element.via[0], element.via[2]) and inside(element.point, rect)
    return element.layer == layer and overlaps(element.rect, rect)


def special_text(element):
    if element.kind == "via":
        return f"{element.layer} 0 ( {element.point[0]} {element.point[1]} ) {element.text.split()[-1]}"
    if element.kind == "segment":
        half = element.width // 2
        (x1, y1), (x2, y2) = element.point
        return f"{element.layer} {element.width} ( {x1} {y1} {half} ) ( {x2} {y2} {half} )"
    return None


def special_lines(elements):
    paths = [special_text(element) for element in elements if element.kind != "patch"]
    lines = [("      + ROUTED " if number == 0 else "      NEW ") + path for number, path in enumerate(paths)]
    lines += [f"      + RECT {element.layer} ( {element.rect[0]} {element.rect[1]} ) ( {element.rect[2]} {element.rect[3]} )"
              for element in elements if element.kind == "patch"]
    return lines


def regular_routing(elements):
    return "".join(("\n      + ROUTED " if number == 0 else "\n      NEW ") + element.text
                   for number, element in enumerate(elements))


def is_frozen(element, frozen_layers):
    if element.kind == "via":
        return element.via[1] in frozen_layers
    return element.layer in frozen_layers


def contact(element, other):
    """Where another element of the net meets this one: a layer for a via, an end or the middle for a
    segment."""
    if element.kind == "via":
        if other.kind == "via":
            return ({element.via[0], element.via[2]} & {other.via[0], other.via[2]}).pop()
        return other.layer
    for end, point in enumerate(element.point):
        if (other.kind == "via" and other.point == point) or (other.kind != "via" and inside(point, other.rect)):
            return end
    return "middle"


def cut_back(name, elements, pins, frozen_layers):
    """The wiring less every branch that reaches no remaining pin, and all of it where one pin is left.
    Wires and vias on frozen layers stay whatever they reach, and so do their neighbours, which keep the
    frozen vias' pads above minimum area."""
    wires = [element for element in elements if element.kind != "patch"]
    neighbours = {index: set() for index in range(len(wires))}
    for first in range(len(wires)):
        for second in range(first + 1, len(wires)):
            if touches(wires[first], wires[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    frozen = {index for index, wire in enumerate(wires) if is_frozen(wire, frozen_layers)}
    if len(pins) < 2 and not frozen:
        return [], len(elements)
    kept_always = frozen | {other for index in frozen for other in neighbours[index]}
    pin_contacts = {index: {("pin", pin_index) for pin_index, pin in enumerate(pins) if touches_pin(wire, pin)}
                    for index, wire in enumerate(wires)}
    alive = set(range(len(wires)))
    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            if index in kept_always:
                continue
            places = {contact(wires[index], wires[other]) for other in neighbours[index] & alive}
            places |= pin_contacts[index]
            if wires[index].kind == "via" and pin_contacts[index]:
                places.add("pin")
            if len(places) < 2 and not (places & {"middle"} and len(neighbours[index] & alive) > 1):
                alive.discard(index)
                changed = True
    kept = [wires[index] for index in sorted(alive)]
    # a patch stays with the wire or via at the point where it is written
    kept += [element for element in elements if element.kind == "patch"
             and any(wire.kind == "segment" and element.layer == wire.layer and inside(element.point, wire.rect)
                     or wire.kind == "via" and element.layer in (wire.via[0], wire.via[2])
                     and wire.point == element.point for wire in kept)]

    # the pins that the kept wiring reaches must hang together
    reached = [pin for pin in pins if any(touches_pin(wire, pin) for wire in kept)]
    if kept and len(reached) > 1:
        start = next(index for index in sorted(alive) if pin_contacts[index])
        component, stack = set(), [start]
        while stack:
            index = stack.pop()
            if index not in component:
                component.add(index)
                stack.extend(neighbours[index] & alive)
        for pin in reached:
            if not any(touches_pin(wires[index], pin) for index in component):
                raise DefError(f"{name}: the wiring that is left splits its pins")
    return kept, len(elements) - len(kept)


def read_changed(path):
    """Pins of each changed net: state (old or new), layer, box and the DEF's name for it."""
    changed = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 8 or words[1] not in ("old", "new"):
                raise DefError(f"{path}: unparsed line '{line.strip()}'")
            owner, _, pin = words[7].rpartition("/")
            changed.setdefault(words[0], []).append(
                {"state": words[1], "layer": words[2], "box": tuple(int(value) for value in words[3:7]),
                 "owner": owner, "pin": pin})
    if not changed:
        raise DefError(f"{path}: no changed net")
    return changed


def pin_text(pin):
    return f"( {'PIN' if pin['owner'] == 'PIN' else pin['owner']} {pin['pin']} )"


def net_wiring(name, text, context):
    head, routing, tail = split_net(text)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head + " " + tail)
    rule_widths = context["rules"].get(rule.group(1), {}) if rule else {}
    if rule and not rule_widths:
        raise DefError(f"{name}: non-default rule {rule.group(1)} has no widths")
    elements = parse_routing(name, routing, context["widths"], rule_widths, context["vias"]) if routing else []
    return head, elements, tail


def context_of(arguments, lines):
    return {"widths": layer_widths(arguments.tech_lef), "rules": nondefault_widths(lines),
            "vias": via_layers(arguments.tech_lef, lines), "frozen": set(arguments.frozen_layers)}


def plan_net(name, text, pins, context, avoid=()):
    """The changed net's wiring after the cut-back, and the pins that its new routing must join: none, the
    new pins with the nearest old pin below the frozen layers, or every pin where no wiring is left. Where the kept wiring
    stays, the scratch design holds it as a net of its own with the other old pins."""
    head, elements, tail = net_wiring(name, text, context)
    old = [pin for pin in pins if pin["state"] == "old"]
    new = [pin for pin in pins if pin["state"] == "new"]
    kept, removed = cut_back(name, elements, [(pin["layer"], pin["box"]) for pin in old], context["frozen"]) \
        if elements else ([], 0)
    if not new:
        if not kept and len(old) > 1:
            raise DefError(f"{name}: no wiring is left for its {len(old)} pins")
        route = []
    elif not kept:
        route = old + new
    else:
        centre = [sum((pin["box"][axis] + pin["box"][axis + 2]) / 2 for pin in new) / len(new) for axis in (0, 1)]
        anchors = [pin for pin in old if f"{pin['owner']}/{pin['pin']}" not in avoid
                   and pin["layer"] not in context["frozen"]]
        if not anchors:
            raise DefError(f"{name}: no old pin is left to join its new pins to")
        nearest = min(anchors, key=lambda pin: abs((pin["box"][0] + pin["box"][2]) / 2 - centre[0])
                      + abs((pin["box"][1] + pin["box"][3]) / 2 - centre[1]))
        route = [nearest] + new
    return head, tail, kept, removed, route


def read_avoid(path):
    if not path:
        return set()
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def scratch(arguments):
    lines, bounds = read_sections(arguments.patched)
    changed = read_changed(arguments.changed)
    avoid = read_avoid(arguments.avoid)
    context = context_of(arguments, lines)
    nets = statements(lines, *bounds["NETS"])
    specials = statements(lines, *bounds["SPECIALNETS"])
    missing = set(changed) - {name for name, _ in nets}
    if missing:
        raise DefError(f"changed nets missing from {arguments.patched}: {' '.join(sorted(missing))}")

    kept_nets, held = [], []
    held_ports = set()
    to_route = 0
    for name, text in nets:
        if name not in changed:
            head, elements, tail = net_wiring(name, text, context)
            if not elements:
                kept_nets.append(text)
                continue
            head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head)
            tail = re.sub(r"\+ NONDEFAULTRULE \S+", "", tail)
            held.append("\n".join([head.rstrip()] + special_lines(elements) + ["      " + tail.strip()]).rstrip() + " ;")
            continue
        head, tail, kept, removed, route = plan_net(name, text, changed[name], context, avoid)
        use = re.search(r"\+ USE \S+", head)
        use = use.group(0) if use else "+ USE SIGNAL"
        if kept and not route:
            held.append("\n".join([f"- {name} " + " ".join(pin_text(pin) for pin in changed[name]) + f" {use}"]
                                  + special_lines(kept)) + " ;")
        elif kept:
            others = [pin for pin in changed[name] if pin["state"] == "old" and pin is not route[0]]
            if any(pin["owner"] == "PIN" for pin in others):
                held_ports.add(name)
            held.append("\n".join([f"- {name}__held " + " ".join(pin_text(pin) for pin in others) + f" {use}"]
                                  + special_lines(kept)) + " ;")
        if route:
            kept_nets.append(f"- {name} " + " ".join(pin_text(pin) for pin in route) + f" {use} ;")
            to_route += 1
        elif not kept:
            kept_nets.append(f"- {name} " + " ".join(pin_text(pin) for pin in changed[name]) + f" {use} ;")

    # a port on the held part of a changed net must name that part, or the router would route to it
    for number, line in enumerate(lines[:bounds["SPECIALNETS"][0]]):
        match = re.search(r"\+ NET (\S+)", line)
        if match and match.group(1) in held_ports:
            lines[number] = line.replace(match.group(0), f"+ NET {match.group(1)}__held")

    first, last = bounds["SPECIALNETS"]
    nets_first, nets_last = bounds["NETS"]
    if not first < last < nets_first:
        raise DefError("SPECIALNETS must come before NETS")
    out = lines[:first]
    out.append(f"SPECIALNETS {len(specials) + len(held)} ;")
    out.extend(text for _, text in specials)
    out.extend(held)
    out.extend(lines[last:nets_first])
    out.append(f"NETS {len(kept_nets)} ;")
    out.extend(kept_nets)
    out.extend(lines[nets_last:])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"Scratch DEF: {len(held)} nets held as special wiring, {len(changed)} changed nets of which "
          f"{to_route} are routed")


def supply_pins_last(lines):
    """The lines with the PINS section's supply pins moved after its signal pins. The DEF reader makes the
    ports in the section's order, and the abstract lists them in that order. Revision F's database has its
    supply pins last, because the power grid adds them after the netlist's ports, but the DEF written from
    it lists them first."""
    first = next((number for number, line in enumerate(lines) if re.match(r"^PINS \d+ ;", line)), None)
    last = next((number for number, line in enumerate(lines) if line.strip() == "END PINS"), None)
    if first is None or last is None or last < first:
        raise DefError("no complete PINS section")
    pins = statements(lines, first, last)
    supply = [text for _, text in pins if re.search(r"\+ USE (POWER|GROUND)\b", text)]
    signal = [text for _, text in pins if not re.search(r"\+ USE (POWER|GROUND)\b", text)]
    if not supply:
        raise DefError("no supply pin in the PINS section")
    return lines[:first + 1] + signal + supply + lines[last:], len(signal), len(supply)


def drc_violations(path, changed):
    """Violations of the scratch routing, less those between a changed net and its own held wiring."""
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        return []
    left = []
    for block in re.split(r"(?m)^(?=violation type:)", text):
        if not block.strip():
            continue
        if not block.startswith("violation type:"):
            raise DefError(f"{path}: unparsed report text '{block.strip()[:60]}'")
        sources = re.search(r"srcs:(.*)", block)
        words = sources.group(1).split() if sources else []
        owners = {word[4:].removesuffix("__held") for word in words}
        if not (words and all(word.startswith("net:") for word in words) and len(owners) == 1
                and owners <= set(changed)):
            left.append(block.strip().split("\n")[0] + " " + " ".join(words))
    return left


def splice(arguments):
    lines, bounds = read_sections(arguments.patched)
    changed = read_changed(arguments.changed)
    avoid = read_avoid(arguments.avoid)
    context = context_of(arguments, lines)
    routed_lines, routed_bounds = read_sections(arguments.routed)
    routed = dict(statements(routed_lines, *routed_bounds["NETS"]))
    frozen_lines, frozen_bounds = read_sections(arguments.frozen)
    frozen = dict(statements(frozen_lines, *frozen_bounds["NETS"]))
    # The scratch design holds wiring as separate special rectangles, which the router does not merge, so
    # it reports line ends and corners inside held wiring. Its list is only kept here. The final database,
    # with every net whole, must pass the router's check.
    violations = drc_violations(arguments.drc, changed)
    for violation in violations:
        print(f"Scratch violation: {violation}")

    out_nets, record, anchors = [], [], []
    for name, text in statements(lines, *bounds["NETS"]):
        if name not in changed:
            out_nets.append(text)
            continue
        head, tail, kept, removed, route = plan_net(name, text, changed[name], context, avoid)
        added = []
        if route:
            if name not in routed:
                raise DefError(f"{name}: missing from the routed scratch DEF")
            _, added, _ = net_wiring(name, routed[name], context)
            if not added:
                raise DefError(f"{name}: left unrouted")
        for element in added:
            layer = element.via[1] if element.kind == "via" else element.layer
            if layer not in arguments.layers:
                raise DefError(f"{name}: new routing on {layer}")
        wiring = kept + added
        if name in frozen:
            _, old, _ = net_wiring(name, frozen[name], context)
            before = sorted(element.text for element in old if is_frozen(element, context["frozen"]))
            after = sorted(element.text for element in wiring if is_frozen(element, context["frozen"]))
            if before != after:
                raise DefError(f"{name}: its wiring on frozen layers changed")
        body = head.rstrip() + regular_routing(wiring)
        if tail.strip():
            body += "\n      " + tail.strip()
        out_nets.append(body + " ;")
        record.append(f"{name}: {len(changed[name])} pins, {removed} shapes cut back, {len(added)} routed")
        if kept and route:
            anchors.append(f"{name} {route[0]['owner']}/{route[0]['pin']}")
    first, last = bounds["NETS"]
    out, signal_pins, supply_pins = supply_pins_last(lines[:first + 1] + out_nets + lines[last:])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    with open(arguments.anchors, "w") as handle:
        handle.write("".join(f"{line}\n" for line in anchors))
    for line in record:
        print(f"Changed net {line}")
    print(f"Spliced DEF: {len(changed)} changed nets, {len(out_nets) - len(changed)} nets as they were, "
          f"{signal_pins} signal pins before {supply_pins} supply pins")


def avoid_anchors(arguments):
    """Adds to the avoid list the old pin at which each branch that the final check faults joins its net."""
    with open(arguments.anchors) as handle:
        anchors = dict(line.split() for line in handle if line.strip())
    with open(arguments.drc) as handle:
        nets = set(re.findall(r"net:(\S+)", handle.read()))
    avoid = read_avoid(arguments.avoid)
    added = sorted({anchors[net] for net in nets if net in anchors} - avoid)
    if not added:
        raise DefError(f"the violations in {arguments.drc} lie on no new branch")
    with open(arguments.avoid, "a") as handle:
        handle.write("".join(f"{pin}\n" for pin in added))
    for pin in added:
        print(f"Anchor given up: {pin}")


def tcl_word(text):
    text = str(text)
    if re.search(r"[{}]|\\$", text):
        raise DefError(f"name not fit for a Tcl word: {text}")
    return "{" + text + "}"


def tcl_source(source):
    if set(source) == {"net"}:
        return f"{{net {tcl_word(source['net'])}}}"
    if set(source) == {"new"}:
        return f"{{new {tcl_word(source['new'])}}}"
    if set(source) == {"const"} and source["const"] in (0, 1):
        return f"{{const {source['const']}}}"
    raise DefError(f"unknown patch source {source}")


def patch_tcl(arguments):
    """The patch for the ECO stage's Tcl, which has no JSON reader."""
    import json
    with open(arguments.patch) as handle:
        patch = json.load(handle)
    lines = [f"# Generated by flow/revg/eco_def.py patch-tcl from {arguments.patch}", "set patch_gates {"]
    for gate in patch["gates"]:
        inputs = " ".join(f"{pin} {tcl_source(source)}" for pin, source in gate["inputs"].items())
        lines.append(f"  {{{tcl_word(gate['name'])} {tcl_word(gate['kind'])} {{{inputs}}}}}")
    lines += ["}", "set patch_changes {"]
    for change in patch["changes"]:
        lines.append("  {" + " ".join(tcl_word(change[key]) for key in ("register", "instance", "pin", "old_net"))
                     + " " + tcl_source(change["new_net"]) + "}")
    lines += ["}", f"set patch_ports {{{' '.join(tcl_word(port['port']) for port in patch.get('ports', []))}}}"]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Patch: {len(patch['gates'])} gates, {len(patch['changes'])} rewired pins, "
          f"{len(patch.get('ports', []))} ports")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("scratch")
    command.add_argument("--patched", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--frozen-layers", nargs="+", required=True)
    command.add_argument("--avoid", help="old pins, one a line, that the router could not reach")
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--frozen", required=True, help="DEF of the layout that the change starts from")
    command.add_argument("--drc", required=True, help="violations of the scratch routing")
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--frozen-layers", nargs="+", required=True)
    command.add_argument("--layers", nargs="+", required=True, help="layers that new routing may use")
    command.add_argument("--avoid", help="old pins, one a line, that the router could not reach")
    command.add_argument("--out", required=True)
    command.add_argument("--anchors", required=True, help="out: the old pin that each branch joins")
    command = commands.add_parser("avoid-anchors")
    command.add_argument("--anchors", required=True)
    command.add_argument("--drc", required=True)
    command.add_argument("--avoid", required=True)
    command = commands.add_parser("patch-tcl")
    command.add_argument("--patch", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"scratch": scratch, "splice": splice, "avoid-anchors": avoid_anchors,
         "patch-tcl": patch_tcl}[arguments.command](arguments)
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
