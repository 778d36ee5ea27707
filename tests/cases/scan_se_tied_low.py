#!/usr/bin/env python3
"""Bad input for the scan shift check: one scan flip-flop with SE tied low, so it captures D while its chain shifts."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "netlist_sim"))
import netlist  # noqa: E402
import scan_shift  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=200)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = netlist.Design(netlist.read_verilog([args.netlist]), netlist.read_cells(args.cells), args.top)
victim = scan_shift.trace(design, args.chain, {}).flops[args.position]
netlist.edit_netlist(args.netlist, [(netlist.connection_of(victim, "SE"), "1'b0")], args.out)
print(f"{args.out}: SE of {victim.path} (chain {args.chain}, position {args.position}) tied low")
