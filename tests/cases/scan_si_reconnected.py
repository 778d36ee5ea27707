#!/usr/bin/env python3
"""Bad input for the scan shift check: one SI pin moved to the flip-flop two places up its chain."""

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
parser.add_argument("--chain", type=int, default=2)
parser.add_argument("--position", type=int, default=100)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = netlist.Design(netlist.read_verilog([args.netlist]), netlist.read_cells(args.cells), args.top)
chain = scan_shift.trace(design, args.chain, {})
victim = chain.flops[args.position]
source = chain.flops[args.position - 2]
netlist.edit_netlist(args.netlist, [(netlist.connection_of(victim, "SI"), netlist.connection_text(source, "QN"))],
                     args.out)
print(f"{args.out}: SI of {victim.path} (chain {args.chain}, position {args.position}) now on the QN of {source.path}")
