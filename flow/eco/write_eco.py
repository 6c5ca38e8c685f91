"""The frozen netlist with the copied cones in place and the dead cells gone."""

from netlist import Cell, pin_base, write_verilog


def write_eco_netlist(path, frozen, old, new, copied, taps, changed, dead):
    def mapped(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in taps:
            return taps[net][0]
        if net in new.driver and new.driver[net][0] == "alias":
            return mapped(new.driver[net][1])
        return "eco." + net

    cells = []
    rewired = {}
    for name in changed:
        cell = new.registers[name]
        rewired[old.registers[name].name] = mapped(cell.connections[new.data_pin[cell.name]])
    for cell in frozen.cells:
        if cell.name in dead:
            continue
        if cell.name in rewired:
            connections = dict(cell.connections)
            connections[old.data_pin[cell.name]] = rewired[cell.name]
            cell = Cell(cell.type, cell.name, connections)
        cells.append(cell)
    for cell in copied.values():
        lib = new.library[cell.type]
        connections = {}
        for pin, net in cell.connections.items():
            if lib.pins.get(pin_base(pin)) == "output":
                connections[pin] = "eco." + net
            else:
                connections[pin] = mapped(net)
        name = cell.name if new.kind[cell.name] == "register" else "eco." + cell.name
        cells.append(Cell(cell.type, name, connections))
    write_verilog(path, frozen.name, frozen.ports, frozen.port_order, frozen.ranges, cells)
