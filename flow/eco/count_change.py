#!/usr/bin/env python3
"""Cells that a functional ECO adds to and removes from a frozen netlist to reach a patched one."""

import argparse
import collections
import re
import sys

from netlist import Netlist, NetlistError, Simulation, read_library_or_exit, register_name, pin_base
from prove import Prover
from write_eco import Change, write_change, write_eco_netlist

# Ranks of frozen nets that a copied cone may start from, best first
ANCHORS = ("register data", "register output", "port", "macro output", "logic")

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)", re.I)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="netlist that the ECO changes")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--base", help="placed netlist whose cells set the budget")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--words", type=int, default=256, help="64-bit words of drawn values per net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=20000, help="milliseconds for each proof")
    parser.add_argument("--share", type=float, default=0.03, help="share of the base cells that may change")
    parser.add_argument("--report", help="file for the report, as well as standard output")
    parser.add_argument("--eco-netlist", help="frozen netlist with the change applied")
    parser.add_argument("--change", help="list of edits that apply the change to a layout of the frozen netlist")
    return parser.parse_args()


def group_name(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def frozen_table(simulation):
    """Frozen nets by their drawn values, the best anchor of each value first."""
    netlist = simulation.netlist
    rank = {}
    for cell in netlist.cells:
        if simulation.kind.get(cell.name) == "register":
            rank[cell.connections[simulation.data_pin[cell.name]]] = 0
    for net, (kind, _) in simulation.source.items():
        if kind == "register":
            rank.setdefault(net, 1)
        elif kind in ("port", "constant"):
            rank.setdefault(net, 2)
        elif kind == "box":
            rank.setdefault(net, 3)
        else:
            rank.setdefault(net, 4)
    table = collections.defaultdict(list)
    for net in sorted(simulation.values, key=lambda net: (rank.get(net, 4), net)):
        table[simulation.signature(net)].append((net, rank.get(net, 4)))
    return table


def data_net(simulation, name):
    cell = simulation.registers[name]
    return cell.connections[simulation.data_pin[cell.name]]


def copy_cones(new, table, starts, added, rejected):
    """Cells of the patched netlist between the starting nets and the frozen nets that match."""
    constant_signatures = new.constant_signatures()
    copied, taps, rare = {}, {}, set()
    stack = list(starts)
    for name in added:
        cell = new.registers[name]
        copied[cell.name] = cell
        lib = new.library[cell.type]
        stack.extend(net for pin, net in cell.connections.items() if lib.pins.get(pin_base(pin)) == "input")
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        signature = new.signature(net)
        kind = new.source[net][0]
        if signature not in constant_signatures or kind == "constant":
            candidates = [entry for entry in table.get(signature, []) if (net, entry[0]) not in rejected]
            if candidates:
                taps[net] = candidates[0]
                continue
        if signature in constant_signatures and kind != "constant":
            rare.add(net)
        driver = new.driver.get(net)
        if driver is None:
            raise NetlistError(f"net {net} of the patched netlist has no driver and no match in the frozen one")
        cell, pin = driver
        if cell == "alias":
            stack.append(pin)
            continue
        if cell.name in copied:
            continue
        if new.kind[cell.name] == "register" and register_name(cell.name) not in added:
            raise NetlistError(f"register {cell.name} reads differently in the two netlists")
        copied[cell.name] = cell
        lib = new.library[cell.type]
        stack.extend(n for p, n in cell.connections.items() if lib.pins.get(pin_base(p)) == "input")
    return copied, taps, rare


def live_cells(simulation, rewired, taps):
    """Logic cells that some register, macro, clock gate, output or tapped net still reads."""
    netlist = simulation.netlist
    stack = list(netlist.port_bits("output")) + list(taps)
    for cell in netlist.cells:
        kind = simulation.kind[cell.name]
        if kind in ("register", "box"):
            lib = simulation.library[cell.type]
            for pin, net in cell.connections.items():
                if lib.pins.get(pin_base(pin)) == "input" and (cell.name, pin) not in rewired:
                    stack.append(net)
    live = set()
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = simulation.driver.get(net)
        if driver is None:
            continue
        cell, pin = driver
        if cell == "alias":
            stack.append(pin)
            continue
        if simulation.kind[cell.name] != "logic" or cell.name in live:
            continue
        live.add(cell.name)
        lib = simulation.library[cell.type]
        stack.extend(net for p, net in cell.connections.items() if lib.pins.get(pin_base(p)) == "input")
    return live


def main():
    args = parse_arguments()
    library = read_library_or_exit(args.liberty)
    ties = {}
    for tie in args.tie:
        name, _, value = tie.partition("=")
        ties[name] = int(value)
    try:
        frozen = Netlist(args.frozen)
        patched = Netlist(args.patched)
        base = Netlist(args.base) if args.base else None
        if frozen.ports != patched.ports or frozen.ranges_of_ports() != patched.ranges_of_ports():
            raise NetlistError("the patched netlist has other ports than the frozen one")
        old = Simulation(frozen, library, args.words, args.seed, ties)
        new = Simulation(patched, library, args.words, args.seed, ties)
    except (OSError, NetlistError) as error:
        sys.exit(f"error: {error}")

    # Registers that load another value, and registers that are new or gone. Equal drawn values
    # are only a hint, so each register that seems unchanged is proved so.
    prover = Prover({"f": old, "p": new}, args.timeout)
    changed, added, unproved = [], [], []
    same = []
    for name in sorted(new.registers):
        if name not in old.registers:
            added.append(name)
        elif new.signature(data_net(new, name)) != old.signature(data_net(old, name)):
            changed.append(name)
        else:
            same.append(name)
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        sys.exit(f"error: registers of the frozen netlist are gone from the patched one: {', '.join(removed[:8])}")
    try:
        proofs = prover.equal([(("p", data_net(new, name)), ("f", data_net(old, name))) for name in same])
    except NetlistError as error:
        sys.exit(f"error: {error}")
    for name, proof in zip(same, proofs):
        if proof is not True:
            changed.append(name)
            if proof is None:
                unproved.append(name)
    changed.sort()

    # Cones of the patched netlist back to frozen nets, each match proved; a match that fails is
    # left out and the cones are traced again.
    table = frozen_table(old)
    rejected = set()
    starts = [data_net(new, name) for name in changed]
    rounds = 0
    while True:
        rounds += 1
        try:
            copied, taps, rare = copy_cones(new, table, starts, added, rejected)
            pending = [(net, frozen_net) for net, (frozen_net, _) in taps.items() if (net, frozen_net) not in prover.proved]
            results = prover.equal([(("p", net), ("f", frozen_net)) for net, frozen_net in pending])
        except NetlistError as error:
            sys.exit(f"error: {error}")
        failed = [pair for pair, result in zip(pending, results) if result is not True]
        prover.proved.update(pair for pair, result in zip(pending, results) if result is True)
        if not failed:
            break
        rejected.update(failed)

    # Frozen logic that nothing reads once the changed registers load from the copies
    rewired = {(old.registers[name].name, old.data_pin[old.registers[name].name]) for name in changed}
    tapped = {frozen_net for frozen_net, _ in taps.values()}
    before = live_cells(old, set(), set())
    after = live_cells(old, rewired, tapped)
    dead = sorted(before - after)
    dead_types = collections.Counter(cell.type for cell in frozen.cells if cell.name in set(dead))

    # Report
    lines = []
    if base is not None:
        placed = [cell for cell in base.cells if not PHYSICAL.match(cell.type)]
        budget = int(args.share * len(placed))
        lines.append(f"Base: {len(placed)} placed cells of {args.base} without fill and taps, "
                     f"{args.share:.0%} is {budget}")
    lines.append(f"Frozen: {args.frozen}, {sum(1 for c in frozen.cells if old.kind[c.name] != 'physical')} cells")
    lines.append(f"Patched: {args.patched}, {sum(1 for c in patched.cells if new.kind[c.name] != 'physical')} cells")
    lines.append(f"Drawn values: {64 * args.words} a net, seed {args.seed}")
    lines.append(f"Proved: {len(same) - len(unproved)} registers unchanged, {len(prover.proved)} frozen nets "
                 f"that the copies read; disproved: {len(rejected)} (rounds: {rounds})")
    for net, frozen_net in sorted(rejected):
        lines.append(f"         {net} is not {frozen_net}")
    if unproved:
        lines.append(f"Registers counted as changed because no proof came in time: {len(unproved)}")
        for name in unproved:
            lines.append(f"         {name}")
    lines.append("")
    for label, names in (("Changed registers", changed), ("New registers", added)):
        groups = collections.Counter(group_name(name) for name in names)
        lines.append(f"{label}: {len(names)}")
        for group, count in sorted(groups.items()):
            lines.append(f"  {count:5d}  {group}")
    copied_types = collections.Counter(cell.type for cell in copied.values())
    tap_kinds = collections.Counter(ANCHORS[rank] for _, rank in set(taps.values()))
    lines.append(f"Copied cells: {len(copied)} ({sum(1 for c in copied.values() if new.kind[c.name] == 'register')} registers)")
    for cell_type, count in sorted(copied_types.items()):
        lines.append(f"  {count:5d}  {cell_type}")
    lines.append(f"Frozen nets the copies read: {len(tapped)}")
    for kind in ANCHORS:
        if tap_kinds[kind]:
            lines.append(f"  {tap_kinds[kind]:5d}  {kind}")
    lines.append(f"Dead frozen cells: {len(dead)}")
    for cell_type, count in sorted(dead_types.items()):
        lines.append(f"  {count:5d}  {cell_type}")
    if rare:
        lines.append(f"Nets constant under all drawn values, copied rather than tied: {len(rare)}")
        for net in sorted(rare):
            lines.append(f"         {net}")
    total = len(copied) + len(dead)
    lines.append("")
    summary = f"Touched: {total} ({len(copied)} added, {len(dead)} removed)"
    if base is not None:
        summary += f", {100.0 * total / len(placed):.2f}% of {len(placed)}, budget {budget}"
    lines.append(summary)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)

    change = Change(frozen, old, new, copied, taps, changed, set(dead))
    try:
        if args.eco_netlist:
            write_eco_netlist(args.eco_netlist, change)
        if args.change:
            write_change(args.change, change)
    except NetlistError as error:
        sys.exit(f"error: {error}")


if __name__ == "__main__":
    main()
