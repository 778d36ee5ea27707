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
corner, pins on the east edge (run B10 in `runs/runs.rst`).*

The design is **not signed off**. The partition has reached its clock tree and the top
its placement; routing, GDS and the full sign-off run are the next work.

## Targets and measured results

Each figure names the run that made it (see `runs/runs.rst`).

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 1.111 ns at SS, 0.63 V, 100 C | `sf_bank` after the clock tree and repair: setup WNS -2.6 ps, TNS -12.0 ps on placement parasitics; -201.9 ps on the global route's | K5, R2 |
| placement goal | WNS no worse than -56 ps | `sf_bank` -41.2 ps (TNS -907.5 ps, ideal clocks); `sf_top` -13.6 ps (TNS -66.4 ps) on the partition's placed views | B10, T12 |
| hold at FF | met | `sf_bank` +9.7 ps after the tree and repair; `sf_top` +6.5 ps placed | K5, T12 |
| lookup rate at 32 entries | 2.0 per cycle | 2.0000 over the testbench window of 5,000 cycles; 1.99998 over 10^6 cycles | bench `test=workload`, model M3 |
| lookup rate at 16 entries | at least 1.8 | 1.99907 over 10^6 cycles | model M3 |
| MBIST | within 40,000 core cycles | 2,588 cycles on the RTL and on the flat synthesized and placed netlists | F3, N8, N10 |
| partition utilization | 54% | 54.3% placed | B5 |
| partition size | 26,000 cells planned | 20,029 at synthesis | B5 |
| top size | 17,000 cells planned | 32,564 at synthesis (`REPLAY_DEPTH` 32) | C1 |
| whole block | 121,000 cells planned | 112,680 at synthesis (4 x 20,029 + 32,564) | B5, C1 |
| SLVT share | at most 28% | not measured yet | |
| scan chains | at most 400 flops, within 2% | 63 chains of 350 to 356 across both levels (1.71%), 40 of them through the partitions, 16 lockup latches; `sf_bank`'s 10 shifted through in simulation | T12, N2 |
| routing | no overflow | `sf_bank` global route after the tree overflows by 864, 822 of it in gcells over the macros' pin edges | R2 |
| static IR drop | 2.0% top, 0.4% partition | not run yet | |
| coverage | 90% of lines and branches | `sf_top` 99.8% and 99.7%, `sf_bank` 100% and 100% | F5 |
| mutants | 26 of 30 and 14 of 20 caught | `sf_top` 28 and 18, `sf_bank` 30 and 19 | F6 |
| sign-off | SIGNOFF PASS at both levels | not run beyond lock, design, bench, coverage, mutants and the early checks | C2 |

## Open items

- The partition is not routed. Its global route after the tree overflows by 864, 822 of
  it in gcells over the macros' pin edges with no capacity, and reads setup -201.9 ps
  on the global route's parasitics against -2.6 ps on the placement estimate (runs R1,
  R2, `runs/bank_route.rst`). The cycle-5 paths from `u_lookup.tag_c5` into the four
  columns see about 100 ps of skew between gated clock branches and slews of 200 to
  300 ps on their broadcasts. Fill, GDS, the
  hand-off views from the routed partition and the full sign-off run are not done yet.
- The write queue's words now stay in the macro columns (design review, row C5). This
  added 1,536 flip-flops a partition and took the chain counts to 10 a partition and 63
  at the top.
- The top's placement, scan stitching through the partitions and clock trunk are in
  `runs/top_placement.rst` and `runs/top_route.rst`. It meets the placement goal on the
  partition's placed views (T12). The trunk and the top's routing have run only on the
  earlier six-chain views, where a trial route after the trunk read setup -41.2 ps and
  hold -38.4 ps with an overflow of 318 (T9). On the partition's clock-tree views the
  top's ideal clocks leave out the partition's 425 ps insertion, so paths between the
  levels read that much late before the trunk (T10). The top's netlists
  with partition chains can't yet be read by the netlist checks (run N11 in
  `runs/netlist_checks.rst`): repeaters share names with nets.
- Scan ports are held to 40% of the core clock in the functional mode by the locked
  limits; the worst placed path of the top is a chain end to `scan_out` (-13.6 ps, T12).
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
| `make -f flow/flow.mk cts BLOCK=sf_bank` | the partition's clock tree and repair (also `route`, `final`, `gds`) |
| `make scan-shift`, `make reset-xcheck`, `make mbist-flat` | our netlist checks (`sim/checks.mk`); `make checks-bad` shows each failing on a bad input |
| `make top` | `sf_top` through placement on the partition's views |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both levels
and the reference model's tests, and beside them `sf_bank` through placement, our
floorplan check (`scripts/check_floorplan.tcl`, with a bad case that must fail), the
partition's scan shift and reset checks (each with a bad input that must fail), the
partition's views, the top's synthesis, and `signoff run --early` at both levels.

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
