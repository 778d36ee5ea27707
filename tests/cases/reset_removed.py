#!/usr/bin/env python3
"""Bad input for the reset check: the register behind one output loses its synchronous reset."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "netlist_sim"))
import netlist  # noqa: E402
from netlist import cell_kind  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--output", default="bist_fail[0]")
parser.add_argument("--reset", default="rst_n")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = netlist.Design(netlist.read_verilog([args.netlist]), netlist.read_cells(args.cells), args.top)


def driver_through_buffers(net):
    while True:
        leaf, pin = design.drivers[net]
        if leaf == "port" or cell_kind(leaf.cell.name) not in ("buffer", "inverter"):
            return leaf, pin
        net = leaf.pins["A"]


# nets of the reset tree, each with its level while the reset is inactive
inactive = {}
pending = [(design.port_net(args.reset), 1)]
while pending:
    net, level = pending.pop()
    inactive[net] = level
    for leaf, pin in design.loads.get(net, []):
        if leaf != "port" and pin == "A" and cell_kind(leaf.cell.name) in ("buffer", "inverter"):
            step = 1 if cell_kind(leaf.cell.name) == "inverter" else 0
            pending.append((leaf.pins["Y"], level ^ step))

register, _ = driver_through_buffers(design.port_net(args.output))
if register == "port" or cell_kind(register.cell.name) not in ("flop", "scan_flop"):
    sys.exit(f"reset_removed: {args.output} is not driven by a register")
gate, _ = driver_through_buffers(register.pins["D"])
if gate == "port":
    sys.exit(f"reset_removed: {register.path} takes D from a port")
reset_pins = [pin for pin, net in gate.pins.items() if net in inactive and gate.cell.pins[pin][0] == "input"]
if len(reset_pins) != 1:
    sys.exit(f"reset_removed: {gate.path} ({gate.cell.name}) has {len(reset_pins)} reset inputs, expected one")
pin = reset_pins[0]
level = inactive[gate.pins[pin]]
netlist.edit_netlist(args.netlist, [(netlist.connection_of(gate, pin), f"1'b{level}")], args.out)
print(f"{args.out}: {gate.cell.name} {gate.path} pin {pin} tied to {level}, so {register.path} "
      f"behind {args.output} no longer resets")
