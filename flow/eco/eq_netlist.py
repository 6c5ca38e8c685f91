#!/usr/bin/env python3
"""Copy of a netlist without some output ports, for the equivalence check: eq_netlist.py IN OUT PORT.."""

import sys

from netlist import Netlist, NetlistError, write_verilog

try:
    netlist = Netlist(sys.argv[1])
except (OSError, NetlistError, IndexError) as error:
    sys.exit(f"error: {error}")
dropped = sys.argv[3:]
for port in dropped:
    if netlist.ports.get(port) != "output":
        sys.exit(f"error: {port} is no output of {netlist.name}")
ports = {name: direction for name, direction in netlist.ports.items() if name not in dropped}
order = [name for name in netlist.port_order if name not in dropped]
write_verilog(sys.argv[2], netlist.name, ports, order, netlist.ranges, netlist.cells)
