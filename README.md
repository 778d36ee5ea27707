# Timberline-SF

Timberline-SF is the snoop filter of one home slice in a 48-core server mesh. It
tracks which of the 24 core pairs may hold each line homed at the slice, takes two
lookups per cycle from the mesh stop on its north edge, and answers the home tracker
on its south edge with hit, state, presence and any back-invalidation victim. It is
built in ASAP7 for a 900 MHz core clock as one top level, `sf_top`, holding four
copies of one hardened partition, `sf_bank`, with 41 SRAM macros, full scan, memory
BIST and an IEEE 1149.1 TAP. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`.

![sf_bank routed](runs/sf_bank_route.png)

*`sf_bank` after its first routing pass: the eight 256x128 entry macros as four facing
pairs along the north edge with their write and read logic in the columns between
them, the logic band below, the two PLRU register files in the south-west corner,
pins on the east edge (run R5 in `runs/bank_route.rst`).*

The design is **not signed off**. The RTL is frozen (commit c91ff7c, see the
specification's section Outline at RTL freeze). The partition has been taken to GDS
with its routing unfinished, and its full sign-off run lists every miss in
`signoff/pending`. The top has its clock tree and global route on the partition's
views; its detailed routing, GDS and sign-off run are the next work.

## Targets and measured results

Each figure names the run that made it (see `runs/runs.rst`).

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 1.111 ns at SS, 0.63 V, 100 C | `sf_bank` extracted after one detailed routing pass: setup WNS -160.6 ps, TNS -57.7 ns; -46.9 ps on its second global route. `sf_top` -125.4 ps after its tree and repair (placement parasitics), -35.8 ps on its global route before repair | R5, R3, T16 |
| placement goal | WNS no worse than -56 ps | `sf_bank` -4.6 ps (TNS -10.1 ps, ideal clocks); `sf_top` -15.6 ps (TNS -62.1 ps) on the partition's placed views | B11, T15 |
| hold at FF | met | `sf_bank` +5.1 ps extracted; `sf_top` -95.8 ps on its global route before repair | R5, T16 |
| lookup rate at 32 entries | 2.0 per cycle | 2.0000 over the testbench window of 5,000 cycles; 1.99998 over 10^6 cycles | bench `test=workload`, model M3 |
| lookup rate at 16 entries | at least 1.8 | 1.99907 over 10^6 cycles | model M3 |
| MBIST | within 40,000 core cycles | 2,588 cycles on the RTL, on the flat synthesized and placed netlists, and on the top's netlist after its tree with the partition's final netlist | F3, N8, N10, N16 |
| partition utilization | 54% | 54.3% placed, 56.3% after routing (hold and repair buffers) | B5, R5 |
| SLVT share | at most 28% | `sf_bank` 8.7% of 27,140 cells after routing | R5 |
| partition size | 26,000 cells planned | 20,029 at synthesis | B5 |
| top size | 17,000 cells planned | 32,564 at synthesis (`REPLAY_DEPTH` 32) | C1 |
| whole block | 121,000 cells planned | 112,680 at synthesis (4 x 20,029 + 32,564) | B5, C1 |
| outline | strip of about 5:1 | `sf_bank` 189.756 x 150.120 um, `sf_top` 883.332 x 154.440 um (5.7:1) | specification |
| scan chains | at most 400 flops, within 2% | 63 chains of 350 to 356 across both levels (1.71%), 16 lockup latches; all 63 shifted through the top's placed netlist and the partitions, the partition's 10 through its final netlist | T12, N13, N14 |
| routing | no overflow, no violation | `sf_bank` global route 903 overflow (nearly all over the macros' pin edges), 31,391 violations after one detailed pass; `sf_top` global route 0 overflow | R3, R5, T15 |
| static IR drop | 2.0% top, 0.4% partition | `sf_bank` 1.10% on VDD and 0.96% on VSS over its own M5 pins, at 53.0 mW of workload power; the top not run | S1 |
| coverage | 90% of lines and branches | `sf_top` 99.8% and 99.7%, `sf_bank` 100% and 100% | F5 |
| mutants | 26 of 30 and 14 of 20 caught | `sf_top` 28 and 18, `sf_bank` 30 and 19 | F6 |
| sign-off | SIGNOFF PASS at both levels | `sf_bank` SIGNOFF FAIL on R5: 21 checks pass, routing, lvs, drc, ir, slack and electrical fail (`signoff/pending`), figures recorded in `runs/signoff.csv`; `sf_top` not run beyond the early checks | S1, C2 |

## Open items

- The partition's columns do not route. Their write bands hold both sub-banks' slots
  in the half nearer the partition's middle at up to 130% of the area, and detailed
  routing cleared violations too slowly there (31,391, 18,363 and 17,472 after about
  20 minutes a pass, R3). Holding each sub-bank's slots on its own side (R4) raised
  the global route's demand by 13% and its overflow to 14,098, because every slot
  also feeds the forwarding multiplexers in the band. The route stage therefore stops
  after one pass, and the partition's GDS and views come from that unfinished route.
- The partition's cycle-5 broadcast from `u_lookup` into the four columns
  (`forward_same_c5`, `tag_c5`) is its worst path on every parasitics estimate, with
  about 100 ps of skew between the gated clock branches.
- The top's tree and routing use views written from the partition's K5 tree, while
  the partition's final views come from R5 (mean clock arrival 426.3 ps against
  424.7 ps). The top's hold repair on its global route (4,383 endpoints) had not
  ended after 30 minutes and was stopped, so the top has no detailed route, GDS or
  sign-off run yet (T16, `runs/top_route.rst`).
- The partition's static drop is 1.10% against its 0.4% share (S1). Its grid ends
  in M5 straps every 5.4 um and is fed over its M5 pins alone there, so the figure
  leaves out the top's grid above it and its bumps.
- Scan ports are held to 40% of the core clock in the functional mode by the locked
  limits. Scan inputs and lockup-latch outputs are timed for setup in shift only
  (reason in `constraints/sf_top/common.sdc`).
- Flat timing (`make flat-timing`) needs the top's final netlist and SPEF. In shift
  it leaves the scan enable free, because OpenSTA passes no edge through a clock gate
  whose test enable is held at 1.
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
| `make -f flow/flow.mk final BLOCK=sf_bank` | the partition through its tree, global and detailed route and extraction (also `gds`, `views VIEW_STAGE=final`) |
| `make -f flow/sf_top/top.mk final` | the top through its trunk, routing and extraction on the partition's views (also `gds`, `bumps`, `pin_orders`) |
| `make flat-timing` | flat timing of both levels in OpenSTA, every mode at both corners (`flow/flat.mk`) |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at each level and our own checks (hours) |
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
