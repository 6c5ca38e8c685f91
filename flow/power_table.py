#!/usr/bin/env python3
"""Power of a level from its sign-off runs, one column group per run, as an RST table, with the
energy per cycle at each run's clock and the power goal of its limits, and the spare cells' share
where a run has spare cells.

Usage: power_table.py [--runs build/signoff] signoff/NAME.toml [signoff/NAME.toml ...]
"""

import argparse
import csv
import gzip
import json
import math
import os
import re
import sys
import textwrap
import tomllib

# Memory power in mW per instance by clk period in ps: as the requirement states it at 943 ps, and
# scaled with the clock at 800 ps, as the plan rounds it for the drop
STATED_MW = {
    943: {"fakeregfile_128x64": 1.4, "fakeregfile_64x64": 0.9, "fakeram7_64x256": 3.0},
    800: {"fakeregfile_128x64": 1.66, "fakeregfile_64x64": 1.07, "fakeram7_64x256": 3.54},
}
STATED_CELLS = {cell for figures in STATED_MW.values() for cell in figures}

# Largest difference in mW between a sum of ours and the report's figure
TOLERANCE_MW = 0.01

ESTIMATE = " (estimate)"

# Spare cells as spares.tcl names them, spare_g<group>_<index>_<kind>
SPARE = re.compile(r"spare_g\d+_\d+_\w+$")
SPARE_KINDS = ("flops", "gates", "ties")
IN_USE = "in use"


class RunError(Exception):
    pass


def load_config(path):
    """The configuration with its included files, as the sign-off reads them."""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    sources = []
    for included in includes:
        with open(included, "rb") as stream:
            sources.append(tomllib.load(stream))
    sources.append(config)
    macro_mw = {}
    clocks = []
    goals = []
    for source in sources:
        macro_mw.update(source.get("power", {}).get("macro_mw", {}))
        clocks += source.get("timing", {}).get("clock", [])
        goals += source.get("goal", [])
    name = config.get("name", os.path.splitext(os.path.basename(path))[0])
    return name, config, macro_mw, limits_of(name, clocks, goals)


def limits_of(name, clocks, goals):
    """The functional clk period in ns and the power goal in mW, or None where the limits set none."""
    periods = [clock.get("period_ns") for clock in clocks
               if clock.get("name") == "clk" and "func" in clock.get("modes", [])]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)):
        raise RunError(f"{name}: the limits give {len(periods)} functional periods of clk, not one")
    maxima = [goal.get("max") for goal in goals if goal.get("figure") == "power_mw"]
    if len(maxima) > 1 or None in maxima:
        raise RunError(f"{name}: the limits give the power goal as {maxima}, not as one maximum")
    return {"period_ns": float(periods[0]), "power_goal_mw": maxima[0] if maxima else None}


def stated_figures(name, period_ns):
    period_ps = round(period_ns * 1000)
    if period_ps not in STATED_MW:
        raise RunError(f"{name}: no stated memory power at a clk period of {period_ps} ps")
    return STATED_MW[period_ps]


def read_report(run, name):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise RunError(f"{name}: no sign-off run, {path} is missing")
    with open(path) as stream:
        try:
            report = json.load(stream)
        except ValueError as error:
            raise RunError(f"{path} can't be read: {error}")
    if report.get("name") != name:
        raise RunError(f"{path} belongs to {report.get('name')!r}, not {name}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        status = power.get("status") if power else "missing"
        raise RunError(f"{name}: the run's power check is {status}, so its power figures can't be used")
    figures = report.get("figures", {})
    for figure in ("power_mw", "macro_power_mw", "clock_power_mw"):
        if not isinstance(figures.get(figure), (int, float)):
            raise RunError(f"{name}: {path} has no figure {figure}")
    return report


def finished_log(path):
    if not os.path.isfile(path):
        raise RunError(f"{path} is missing")
    with open(path) as stream:
        text = stream.read()
    if "SCRIPT FINISHED" not in text:
        raise RunError(f"{path} did not finish")
    return text


def read_instances(run):
    """Each instance's cell and total power in mW, as the sign-off's power report gives it."""
    power = os.path.join(run, "power")
    finished_log(os.path.join(power, "power.log"))
    path = os.path.join(power, "instances.tsv")
    instances = {}
    with open(path, newline="") as stream:
        for line, row in enumerate(csv.DictReader(stream, delimiter="\t"), 2):
            try:
                instances[row["instance"]] = (row["cell"], float(row["total_w"]) * 1000)
            except (KeyError, TypeError, ValueError):
                raise RunError(f"{path}:{line} has no instance, cell and total_w")
    if not instances:
        raise RunError(f"{path} holds no instance")
    return instances


def read_group(run, group):
    """The instances of one group of the sign-off's clock session: clock (every cell with a clock on an
    output, as it counts clock power) or sequential."""
    text = finished_log(os.path.join(run, "power", "clocks.log"))
    prefix = f"GROUP {group} "
    return {line.split(maxsplit=2)[2].strip() for line in text.splitlines() if line.startswith(prefix)}


def read_workload(report, name):
    """The workload, mode and corner of the run's power figure, as its power check states them."""
    texts = [item.get("text", "") for item in report["checks"]["power"].get("items", [])
             if item.get("name") == "total"]
    found = re.search(r" on the run (\S+), mode (\S+), corner (\S+)$", texts[0]) if len(texts) == 1 else None
    if not found:
        raise RunError(f"{name}: the power check states no workload, mode and corner")
    return found.groups()


def read_liberty(run, cells):
    """Input, output and clock pins, area and whether it is an integrated clock gate, for each of the cells."""
    script = os.path.join(run, "power", "power.tcl")
    with open(script) as stream:
        found = re.search(r"set ::so::libs \[list ([^]]*)\]", stream.read())
    if not found:
        raise RunError(f"{script} names no Liberty file")
    token = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)|\bpin\s*\(\s*"?([^")\s]+)"?\s*\)'
                       r'|\bdirection\s*:\s*"?(\w+)|\b(clock)\s*:\s*"?true|\b(clock_gating_integrated_cell)\s*:'
                       r'|\barea\s*:\s*"?([0-9.eE+-]+)')
    views = {}
    for path in re.findall(r'"([^"]+)"', found.group(1)):
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as stream:
            text = stream.read()
        cell = pin = None
        for match in token.finditer(text):
            if match.group(1):
                cell = match.group(1) if match.group(1) in cells else None
                pin = None
                if cell:
                    views[cell] = {"inputs": set(), "outputs": set(), "clocks": set(), "gate": False, "area": None}
            elif not cell:
                continue
            elif match.group(2):
                pin = match.group(2)
            elif match.group(3) == "output" and pin:
                views[cell]["outputs"].add(pin)
            elif match.group(3) == "input" and pin:
                views[cell]["inputs"].add(pin)
            elif match.group(4) and pin:
                views[cell]["clocks"].add(pin)
            elif match.group(5):
                views[cell]["gate"] = True
            elif match.group(6) and not pin and views[cell]["area"] is None:
                views[cell]["area"] = float(match.group(6))
    missing = set(cells) - set(views)
    if missing:
        raise RunError(f"{run}: no Liberty view of {', '.join(sorted(missing))}")
    return views


def read_netlist(run):
    """Each instance's pin connections, and each net's instance pins, from the final netlist."""
    path = os.path.join(run, "layout", "final.v")
    with open(path) as stream:
        text = stream.read()
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    pins, nets = {}, {}
    for match in statement.finditer(text):
        instance = match.group(2).lstrip("\\")
        pins[instance] = {}
        for pin, net in connection.findall(match.group(3)):
            net = net.strip()
            if net and not net.startswith("{"):
                pins[instance][pin] = net
                nets.setdefault(net, []).append((instance, pin))
    if not pins:
        raise RunError(f"{path} holds no instance")
    return pins, nets


def clocks_memories_only(gate, pins, nets, instances, clock_group, views, memories):
    """Whether every pin that the gate clocks, directly or through clock buffers, is a memory clock pin."""
    cells = [gate]
    while cells:
        cell = cells.pop()
        outputs = views[instances[cell][0]]["outputs"]
        for pin, net in pins[cell].items():
            if pin not in outputs:
                continue
            for load, load_pin in nets[net]:
                load_cell = instances.get(load, ("",))[0]
                if load == cell:
                    continue
                if load_cell in memories and load_pin in views[load_cell]["clocks"]:
                    continue
                if load in clock_group and not views[load_cell]["gate"]:
                    cells.append(load)
                    continue
                return False
    return True


def memory_clock_gates(run, netlist, instances, clock_group, memories, views):
    """Clock gates whose gated clock goes to memory clock pins alone, directly or through clock buffers."""
    pins, nets = netlist
    gates = set()
    for memory, (cell, _) in instances.items():
        if cell not in memories:
            continue
        if memory not in pins:
            raise RunError(f"{run}: memory {memory} is not in the final netlist")
        if not views[cell]["clocks"]:
            raise RunError(f"{run}: the Liberty view of {cell} has no clock pin")
        for clock_pin in views[cell]["clocks"]:
            net = pins[memory].get(clock_pin)
            for _ in range(64):
                drivers = [name for name, pin in nets.get(net, [])
                           if name in clock_group and pin in views[instances[name][0]]["outputs"]]
                if len(drivers) != 1:
                    break
                driver = drivers[0]
                if views[instances[driver][0]]["gate"]:
                    if clocks_memories_only(driver, pins, nets, instances, clock_group, views, memories):
                        gates.add(driver)
                    break
                inputs = [net for pin, net in pins[driver].items()
                          if pin not in views[instances[driver][0]]["outputs"]]
                if len(inputs) != 1:
                    break
                net = inputs[0]
    return gates


def spare_in_use(instance, spares, sequential, views, netlist):
    """Whether a metal revision has wired the spare into the logic: a gate whose output reaches another
    cell, or a flop whose data input is off its group's tie cell."""
    pins, nets = netlist
    connections = pins.get(instance, {})
    view = views[spares[instance][0]]
    if not view["inputs"]:
        return False
    if instance in sequential:
        net = connections.get("D")
        return net is not None and not any(
            owner in spares and not views[spares[owner][0]]["inputs"] for owner, _ in nets.get(net, []))
    return any(owner != instance for pin, net in connections.items() if pin in view["outputs"]
               for owner, _ in nets.get(net, []))


def spare_kinds(name, spares, sequential, views, netlist):
    """Count and mW of the spare cells by kind: in use where a metal revision has wired them into the logic,
    flops by the sign-off's sequential group, ties by a Liberty view without inputs, gates the rest."""
    kinds = {kind: [0, 0.0] for kind in SPARE_KINDS + (IN_USE,)}
    for instance, (cell, mw) in spares.items():
        if spare_in_use(instance, spares, sequential, views, netlist):
            kind = IN_USE
        elif instance in sequential:
            kind = "flops"
        elif not views[cell]["outputs"]:
            raise RunError(f"{name}: spare {instance} ({cell}) has no output in its Liberty view")
        elif not views[cell]["inputs"]:
            kind = "ties"
        else:
            kind = "gates"
        kinds[kind][0] += 1
        kinds[kind][1] += mw
    return {kind: tuple(figures) for kind, figures in kinds.items()}


def level_power(config_path, runs):
    """Rows of one level: (item, count, Liberty, added, sign-off and stated mW), total last, and the
    level's spare cells, clock buffers, workload and blocks for the notes."""
    name, config, macro_mw, limits = load_config(config_path)
    stated_mw = stated_figures(name, limits["period_ns"])
    run = os.path.join(runs, name)
    report = read_report(run, name)
    figures = report["figures"]
    instances = read_instances(run)
    clock_group = read_group(run, "clock")
    sequential = read_group(run, "sequential")
    workload = read_workload(report, name)
    blocks = {macro["name"]: macro for macro in config.get("macro", []) if "lib" in macro}
    memories = {cell for cell, _ in instances.values() if cell in STATED_CELLS or cell in macro_mw}
    unstated = memories - set(stated_mw)
    if unstated:
        raise RunError(f"{name}: {', '.join(sorted(unstated))} has no stated power")

    clock_mw = sum(instances[instance][1] for instance in clock_group if instance in instances)
    if abs(clock_mw - figures["clock_power_mw"]) > TOLERANCE_MW:
        raise RunError(f"{name}: the clock group adds up to {clock_mw:.3f} mW, the report says "
                       f"{figures['clock_power_mw']:.3f} mW")
    spares = {instance: figures for instance, figures in instances.items() if SPARE.match(instance)}
    clocking = sorted(instance for instance in spares if instance in clock_group)
    if clocking:
        raise RunError(f"{name}: spare cells with a clock on an output: {', '.join(clocking)}")
    clock_cells = {instances[instance][0] for instance in clock_group if instance in instances}
    views = read_liberty(run, clock_cells | memories | {cell for cell, _ in spares.values()})
    netlist = read_netlist(run)
    gates = memory_clock_gates(run, netlist, instances, clock_group, memories, views)

    # Clock buffers: the clock tree's cells other than clock gates
    buffers = [instances[instance][0] for instance in clock_group
               if instance in instances and not views[instances[instance][0]]["gate"]]
    unsized = sorted({cell for cell in buffers if views[cell]["area"] is None})
    if unsized:
        raise RunError(f"{name}: no Liberty area of {', '.join(unsized)}")

    # Instances by row
    memory_rows = {}
    block_counts = {}
    gate_mw = tree_mw = logic_mw = spare_mw = 0.0
    tree_count = 0
    for instance, (cell, mw) in instances.items():
        if instance in spares:
            spare_mw += mw
        elif cell in blocks:
            block_counts[cell] = block_counts.get(cell, 0) + 1
        elif cell in memories:
            count, liberty = memory_rows.get(cell, (0, 0.0))
            memory_rows[cell] = (count + 1, liberty + mw)
        elif instance in gates:
            gate_mw += mw
        elif instance in clock_group:
            tree_mw += mw
            tree_count += 1
        else:
            logic_mw += mw

    rows = []
    counted = 0.0
    for cell, (count, liberty) in sorted(memory_rows.items()):
        added = count * macro_mw.get(cell, 0.0)
        counted += liberty + added
        rows.append((f"``{cell}``{ESTIMATE}", count, liberty, added, liberty + added, count * stated_mw[cell]))
    rows.append(("Memory clock gates", len(gates), gate_mw, 0.0, gate_mw, gate_mw))
    rows.append(("Clock tree: buffers and other clock gates", tree_count, tree_mw, 0.0, tree_mw, tree_mw))
    if spares:
        rows.append(("Spare cells", len(spares), spare_mw, 0.0, spare_mw, spare_mw))
    rows.append(("Other logic: registers, gates and wires", "", logic_mw, 0.0, logic_mw, logic_mw))

    # A hardened block counts with its own run's power, and with its own memories as stated.
    hardened = []
    for block, count in sorted(block_counts.items()):
        block_report = blocks[block].get("report")
        if not block_report:
            raise RunError(f"{name}: {block} names no sign-off report of its own")
        block_run = os.path.dirname(block_report)
        block_name = os.path.basename(block_run)
        block_rows, block_level = level_power(os.path.join(os.path.dirname(config_path), f"{block_name}.toml"),
                                              os.path.dirname(block_run))
        hardened.append((block, count, block_level))
        liberty, added, signoff, stated = block_rows[-1][2:]
        counted += count * signoff
        rows.append((f"``{block}``, by its own run{ESTIMATE}", count,
                     count * liberty, count * added, count * signoff, count * stated))

    if abs(counted - figures["macro_power_mw"]) > TOLERANCE_MW:
        raise RunError(f"{name}: the macros add up to {counted:.3f} mW, the report says "
                       f"{figures['macro_power_mw']:.3f} mW")
    total = tuple(sum(row[column] for row in rows) for column in range(2, 6))
    if abs(total[2] - figures["power_mw"]) > TOLERANCE_MW:
        raise RunError(f"{name}: the rows add up to {total[2]:.3f} mW, the report says "
                       f"{figures['power_mw']:.3f} mW")
    rows.append((f"Total{ESTIMATE}", "", *total))
    level = {
        "name": name,
        "total_mw": total[2],
        "spares": spare_kinds(name, spares, sequential, views, netlist) if spares else None,
        "buffers": (len(buffers), sum(views[cell]["area"] for cell in buffers)),
        "workload": workload,
        "blocks": hardened,
    }
    return rows, level


def significant(value, digits=3):
    """A figure in fixed notation to a number of significant digits, so that microwatts stay readable in mW."""
    if value == 0:
        return "0"
    return f"{value:.{max(0, digits - 1 - math.floor(math.log10(abs(value))))}f}"


def print_list_table(title, widths, table):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print(f"   :widths: {' '.join(str(width) for width in widths)}")
    print()
    for cells in table:
        print(f"   * - {cells[0]}".rstrip())
        for cell in cells[1:]:
            print(f"     - {cell}".rstrip())
    print()


def print_spares(levels):
    """The spare cells of each run by kind, with their share of the run's total, and the clock buffers
    of every run beside the first, as a proxy for the clock load of the spare flops."""
    table = [["Run", "Spare cells", "Count", "Sign-off (mW)", "Share of the run's total (%)"]]
    for name, _, _, _, _, level in levels:
        if not level["spares"]:
            continue
        total_mw = level["total_mw"]
        own_count = sum(count for count, _ in level["spares"].values())
        own_mw = sum(mw for _, mw in level["spares"].values())
        for kind in SPARE_KINDS + (IN_USE,):
            count, mw = level["spares"][kind]
            if kind == IN_USE and not count:
                continue
            table.append([name, kind.capitalize(), str(count), significant(mw), significant(100 * mw / total_mw)])
        table.append([name, "All of the level's own", str(own_count), significant(own_mw),
                      significant(100 * own_mw / total_mw)])
        block_count = block_mw = 0
        for block, count, block_level in level["blocks"]:
            if not block_level["spares"]:
                continue
            each_count = sum(figures[0] for figures in block_level["spares"].values())
            each_mw = sum(figures[1] for figures in block_level["spares"].values())
            block_count += count * each_count
            block_mw += count * each_mw
            table.append([name, f"In its {count} ``{block}``, by run {block_level['name']}",
                          str(count * each_count), significant(count * each_mw),
                          significant(100 * count * each_mw / total_mw)])
        if block_count:
            table.append([name, "All, with the blocks' own", str(own_count + block_count),
                          significant(own_mw + block_mw), significant(100 * (own_mw + block_mw) / total_mw)])
    if len(table) == 1:
        return
    print_list_table("Spare cells by kind, on the sign-off workload", (22, 34, 10, 14, 20), table)

    base_name, base = levels[0][0], levels[0][5]["buffers"]
    table = [["Run", "Clock buffers", "Area (um2)", f"Buffers beside {base_name}", f"Area beside {base_name} (um2)"]]
    for name, _, _, _, _, level in levels:
        count, area = level["buffers"]
        table.append([name, str(count), f"{area:.3f}", f"{count - base[0]:+d}", f"{area - base[1]:+.3f}"])
    print_list_table("Clock buffers of the level's own clock tree", (22, 16, 16, 20, 26), table)

    notes = [
        "Spare flops are the spare cells in the sign-off's sequential group, ties are the spare cells "
        "whose Liberty view has no input, and gates are the rest. Every spare gate input and flop data "
        "input is tied off, so the gates take leakage alone, and the flops take leakage and the internal "
        "power of their clock and scan inputs. The share is of the run's total sign-off power, memories "
        "included.",
        "The switching power of the spare flops' clock pins is counted with the clock buffers that drive "
        "them, in the clock tree row, not with the spare cells. The clock buffers are the cells of the "
        "clock tree other than clock gates, with their Liberty area. Their difference from "
        f"{base_name} stands in for what the spare flops add to the clock tree, and no power is "
        "derived from it, because the clock tree is built afresh in every run.",
    ]
    if any(level["spares"] and level["spares"][IN_USE][0] for *_, level in levels):
        notes.insert(1, "Spare cells in use are the spare gates whose output a metal revision has wired to other "
                     "cells, and the spare flops whose D it has taken off the tie cell, in the run's final "
                     "netlist. They switch with the logic that they serve and are counted apart from the flops, "
                     "gates and ties, whose inputs stay tied off.")
    for note in notes:
        print(textwrap.fill(note, 100))
        print()


def print_sources(levels, runs):
    sources = []
    for name, _, _, _, _, level in levels:
        test, mode, corner = level["workload"]
        blocks = "".join(f", with each ``{block}`` by run {block_level['name']}"
                         for block, _, block_level in level["blocks"])
        sources.append(f"{name} on {test}, mode {mode}, corner {corner}{blocks}")
    note = ("The figures come from the sign-off runs in " + runs + ": each run's report.json, and the "
            "power sessions in its power folder (power.tcl, whose per-instance table instances.tsv gives "
            "every row, and clocks.tcl, whose log gives the clock and sequential groups). Runs "
            + "; ".join(sources) + ".")
    print(textwrap.fill(note, 100))
    print()


def print_table(levels, runs):
    """The levels' rows side by side, by item, with the notes that the figures need."""
    # An item that an earlier run lacks goes right after the item that precedes it in its own run.
    items = []
    for _, _, _, rows, _, _ in levels:
        place = 0
        for row in rows:
            if row[0] in items:
                place = items.index(row[0]) + 1
            else:
                items.insert(place, row[0])
                place += 1
    columns = ("Count", "Liberty (mW)", "Added (mW)", "Sign-off (mW)", "Stated (mW)", "Sign-off (pJ/cycle)")
    width = max(10, 60 // len(levels) // len(columns))
    tops = ", ".join(sorted({f"``{report['top']}``" for _, _, report, _, _, _ in levels}))
    names = " beside ".join(name for name, *_ in levels)
    print(f".. list-table:: Power of {tops} on the sign-off workload, {'runs' if len(levels) > 1 else 'run'} {names}")
    print("   :header-rows: 2")
    print(f"   :widths: 34 {' '.join([str(width)] * len(columns) * len(levels))}")
    print()
    table = [[""], ["Item"]]
    for name, _, report, _, limits, _ in levels:
        period = limits["period_ns"]
        table[0] += [f"{name}, clk {period * 1000:.0f} ps or {1 / period:.3f} GHz (verdict {report['verdict']})"]
        table[0] += [""] * (len(columns) - 1)
        table[1] += columns
    for item in items:
        cells = [item]
        for _, _, _, rows, limits, _ in levels:
            row = next((row for row in rows if row[0] == item), None)
            if row is None:
                cells += ["none"] * len(columns)
            else:
                cells += [str(row[1])] + [f"{mw:.2f}" for mw in row[2:]] + [f"{row[4] * limits['period_ns']:.2f}"]
        table.append(cells)
    cells = ["Power goal of the limits"]
    for _, _, _, _, limits, _ in levels:
        goal = limits["power_goal_mw"]
        if goal is None:
            cells += ["", "", "", "none", "", "none"]
        else:
            cells += ["", "", "", f"{goal:.2f}", "", f"{goal * limits['period_ns']:.2f}"]
    table.append(cells)
    for cells in table:
        print(f"   * - {cells[0]}".rstrip())
        for cell in cells[1:]:
            print(f"     - {cell}".rstrip())

    notes = [
        "Rows marked (estimate) rest on the kit's abstract memory views, whose Liberty power and the "
        "limits' ``macro_mw`` stand in for a real memory, so their figures are estimates.",
        "Memory clock gates are the clock gates whose gated clock goes to memory clock pins alone, "
        "directly or through clock buffers, in the run's final netlist. The clock tree is every other "
        "cell with a clock on an output, as the sign-off counts its clock power.",
        "The energy per cycle is the sign-off power divided by the clk frequency of the run's limits "
        "(mW / GHz = pJ). The stated memory power is the requirement's at 943 ps, and at 800 ps the "
        "same figures scaled with the clock (1.66, 1.07 and 3.54 mW).",
    ]
    for name, config, report, _, _, _ in levels:
        for macro in config.get("macro", []):
            if "report" in macro:
                block_run = os.path.basename(os.path.dirname(macro["report"]))
                notes.append(f"In {name} each ``{macro['name']}`` counts with the power of run {block_run}.")
        if report["verdict"] != "PASS":
            failed = [check for check, result in report["checks"].items()
                      if result.get("status") in ("fail", "error", "open")]
            notes.append(f"Run {name} has the verdict {report['verdict']}, from the checks "
                         f"{', '.join(failed) or 'none'}.")
    if any(level["spares"] for *_, level in levels):
        notes.append("The spare cells are the cells of the spare cell groups. They are taken out of the "
                     "other logic and listed by kind below.")
    for note in notes:
        print()
        print(textwrap.fill(note, 100))
    print()
    print_spares(levels)
    print_sources(levels, runs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--runs", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("configs", nargs="+", help="the sign-off configurations, one column group each")
    arguments = parser.parse_args()
    try:
        levels = []
        for path in arguments.configs:
            name, config, _, limits = load_config(path)
            rows, level = level_power(path, arguments.runs)
            report = read_report(os.path.join(arguments.runs, name), name)
            levels.append((name, config, report, rows, limits, level))
    except (OSError, KeyError, ValueError, RunError) as error:
        sys.exit(f"power_table: {error}")
    print_table(levels, arguments.runs)


if __name__ == "__main__":
    main()
