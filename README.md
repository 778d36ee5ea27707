# Timberline-SF

Timberline-SF is the snoop filter of one home slice in a 48-core server mesh. It
tracks which of the 24 core pairs may hold each line homed at the slice, takes two
lookups per cycle from the mesh stop on its north edge, and answers the home tracker
on its south edge with hit, state, presence and any back-invalidation victim. It is
built in ASAP7 for a 900 MHz core clock as one top level, `sf_top`, holding four
copies of one hardened partition, `sf_bank`, with 41 SRAM macros, full scan, memory
BIST and an IEEE 1149.1 TAP. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`.

![sf_bank placed](runs/sf_bank_place.png)

*`sf_bank` after placement: the eight 256x128 entry macros as four facing pairs along
the north edge, the logic band below, the two PLRU register files in the south-west
corner, pins on the east edge (run B3 in `runs/runs.rst`).*

The design is **not signed off**. It has reached placement at both levels; clock
trees, routing, GDS and the full sign-off run are the next work.

## Targets and measured results

Each figure names the run that made it (see `runs/runs.rst`).

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 1.111 ns at SS, 0.63 V, 100 C | `sf_bank` placed setup WNS -1.3 ps, TNS -2.0 ps (ideal clocks) | B4, C1 |
| placement goal | WNS no worse than -56 ps | met at `sf_bank` (-1.3 ps); missed at `sf_top` (-293.0 ps, TNS -6,565 ps, on the partition's placed views) | B4, T2 |
| hold at FF | met | `sf_bank` placed -1.8 ps on input ports (ideal clocks; repaired after the tree) | B4, C1 |
| lookup rate at 32 entries | 2.0 per cycle | 2.0000 over the testbench window of 5,000 cycles; 1.99998 over 10^6 cycles | bench `test=workload`, model M3 |
| lookup rate at 16 entries | at least 1.8 | 1.99907 over 10^6 cycles | model M3 |
| MBIST | within 40,000 core cycles | 2,588 cycles (RTL) | F3, bench `test=mbist` |
| partition utilization | 54% | 54.8% placed | C1 |
| partition size | 26,000 cells planned | 16,946 at synthesis | C1 |
| top size | 17,000 cells planned | 32,564 at synthesis (`REPLAY_DEPTH` 32) | C1 |
| whole block | 121,000 cells planned | 100,348 at synthesis | C1 |
| SLVT share | at most 28% | not measured yet | |
| scan chains | at most 400 flops, within 2% | `sf_bank`: 6 chains of 335 to 336; the top's not stitched yet | C1 |
| static IR drop | 2.0% top, 0.4% partition | not run yet | |
| mutants | 26 of 30 and 14 of 20 caught | `sf_top` 29 and 18, `sf_bank` 30 and 19 | F3 |
| sign-off | SIGNOFF PASS at both levels | not run beyond lock, design, bench and mutants | CI |

## Open items

- Clock trees, routing, fill, GDS and hand-off views at both levels, and the whole
  sign-off run, are not done yet.
- `sf_top` misses the placement goal: -293.0 ps on the partition's placed views (run
  T2). Timing-driven placement and rebuffering stop with RSZ-2008 on wires that cross
  a partition, so the top places by wire length, and the AXI and register logic spread
  across `u_bank1` (the worst path, `u_regs.acc_ack_reg` to `u_regs.inject_config`,
  crosses it four times). A region that keeps the logic in the column stopped global
  placement with GPL-0301 and was taken out. Chain ends to `scan_out` miss by 161 ps.
- The top's partition chains are not connected to its scan ports yet.
- Trial global routing of the placed `sf_bank` overflows by 4,911 (M3 3,425), at the
  feet of the four macro columns where about 400 nets a column meet the band (run B3).
- Over a million cycles ready falls on about nine cycles at 32 entries, so the long-run
  rate is just under 2.0 (model M3); the testbench's window reads 2.0000.
- The top's own logic is nearly twice its planned 17,000 cells: the four 8-entry
  response buffers (3,584 flops) and the 32-entry replay queue with its 2 x 32 address
  compares need it. The specification's size table records the measured counts.

## Building

The tools are those of the machine image: Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, rumur (Debian package, for `make model` only),
Python 3 with pytest, and the sign-off command `signoff`, which is the project's
sign-off. The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `make sim` | the testbench's twelve runs on the RTL |
| `make model` | the Murphi message and pipeline models (outside CI, a few minutes) |
| `make model-test` | the reference model's tests |
| `make bank` | `sf_bank` from RTL through placement |
| `make top` | `sf_top` through placement on the partition's views |

`make ci` runs `signoff run --only lock,design,bench,mutants` at both levels, the
reference model's tests, `sf_bank` through placement, our floorplan check
(`scripts/check_floorplan.tcl`, with a bad case that must fail), the partition's
views, the top's synthesis, and `signoff run --early` at both levels.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | our simulation models of the three SRAM macros and the clock gate cell |
| `tb/` | the top-level testbench and its reference filter |
| `model/` | Murphi models, the Python reference and throughput models |
| `constraints/` | SDC for the four modes at each level |
| `flow/` | our Tcl flow library, stage scripts and per-block setup, floorplan, power and clock files |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interfaces, design review, integration notes |
| `runs/` | run table, run records and the layout pictures |
