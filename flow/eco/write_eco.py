"""The change as the frozen netlist with the copied cones in place, or as a list of edits for a layout."""

import re

from netlist import Cell, NetlistError, pin_base, write_verilog

CONSTANTS = ("1'b0", "1'b1")


class Change:
    """Frozen names for what the copied cones read, and new names for their cells and nets. A copied
    register keeps its name, so that checks can pair it with the RTL; other cells and nets get plain
    names that start with eco_."""

    def __init__(self, frozen, old, new, copied, taps, changed, dead):
        self.frozen = frozen
        self.old = old
        self.new = new
        self.copied = copied
        self.taps = taps
        self.changed = changed
        self.dead = dead
        self.used = {cell.name for cell in frozen.cells}
        self.used.update(old.values)
        self.names = {}

    def _plain(self, kind, name):
        if (kind, name) not in self.names:
            base = f"eco_{kind}_" + re.sub(r"[^A-Za-z0-9_]+", "_", name).strip("_")
            plain = base
            count = 1
            while plain in self.used:
                count += 1
                plain = f"{base}_{count}"
            self.used.add(plain)
            self.names[(kind, name)] = plain
        return self.names[(kind, name)]

    def net(self, net):
        """The frozen net that stands for a patched net, or the name of a new one."""
        if net in CONSTANTS:
            return net
        if net in self.taps:
            return self.taps[net][0]
        if net in self.new.driver and self.new.driver[net][0] == "alias":
            return self.net(self.new.driver[net][1])
        return self._plain("net", net)

    def cell_name(self, cell):
        if self.new.kind[cell.name] == "register":
            if cell.name in self.used:
                raise NetlistError(f"the new register {cell.name} has the name of a frozen cell")
            return cell.name
        return self._plain("cell", cell.name)

    def rewired(self):
        """Frozen register, its data pin and the net it loads from now on, for each changed register."""
        for name in self.changed:
            cell = self.new.registers[name]
            frozen_cell = self.old.registers[name]
            yield frozen_cell, self.old.data_pin[frozen_cell.name], self.net(cell.connections[self.new.data_pin[cell.name]])

    def connections(self, cell):
        lib = self.new.library[cell.type]
        for pin, net in cell.connections.items():
            if lib.pins.get(pin_base(pin)) == "output":
                yield pin, self._plain("net", net)
            else:
                yield pin, self.net(net)


def write_eco_netlist(path, change):
    rewired = {cell.name: (pin, net) for cell, pin, net in change.rewired()}
    cells = []
    for cell in change.frozen.cells:
        if cell.name in change.dead:
            continue
        if cell.name in rewired:
            pin, net = rewired[cell.name]
            connections = dict(cell.connections)
            connections[pin] = net
            cell = Cell(cell.type, cell.name, connections)
        cells.append(cell)
    for cell in change.copied.values():
        cells.append(Cell(cell.type, change.cell_name(cell), dict(change.connections(cell))))
    frozen = change.frozen
    write_verilog(path, frozen.name, frozen.ports, frozen.port_order, frozen.ranges, cells)


def write_change(path, change):
    """One edit a line, fields parted by tabs:

        cell    NAME  MASTER  register|logic
        pin     CELL  PIN     NET  new|frozen|clock|constant
        rewire  CELL  PIN     NET  new|frozen
        remove  CELL

    A pin's net is frozen if the frozen netlist carries it, and new if a cell of the change drives it.
    A register's clock pin is marked clock, since a layout hangs it on a leaf of that net's tree. A
    constant net is 1'b0 or 1'b1."""
    frozen_nets = set(change.old.values)
    lines = [f"# change from {change.frozen.path}", f"# to {change.new.netlist.path}"]
    for cell in change.copied.values():
        kind = change.new.kind[cell.name]
        name = change.cell_name(cell)
        lines.append(f"cell\t{name}\t{cell.type}\t{kind}")
        lib = change.new.library[cell.type]
        for pin, net in change.connections(cell):
            if net in CONSTANTS:
                role = "constant"
            elif net not in frozen_nets:
                role = "new"
            elif kind == "register" and pin == lib.clock:
                role = "clock"
            else:
                role = "frozen"
            lines.append(f"pin\t{name}\t{pin}\t{net}\t{role}")
    for cell, pin, net in change.rewired():
        lines.append(f"rewire\t{cell.name}\t{pin}\t{net}\t{'frozen' if net in frozen_nets else 'new'}")
    for name in sorted(change.dead):
        lines.append(f"remove\t{name}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
