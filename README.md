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

*`sf_bank` routed without violations and after its timing ECO: the eight 256x128
entry macros as four facing pairs along the north edge with their write and read logic
in the columns between them, the logic band below, the two PLRU register files in the
south-west corner, pins on the east edge (run R26 in `runs/bank_route.rst`).*

![sf_top routed](runs/sf_top_route.png)

*`sf_top` after 21 detailed routing passes: the four partitions with the logic
column between the inner two and the channels beside them (run T27 in
`runs/top_route.rst`).*

The design is **not signed off**. The RTL is frozen (commit 64f0a1a, see the
specification's section Outline at RTL freeze). `make signoff`'s layout steps ran
through from an empty build folder, for the partition R28 at commit bf0a579 and for
the top T27 at commit b1f1744 on R28's views (b1f1744 changes only the top's global
route), with the partition's route run beside the top's by hand. Both levels went
through the sign-off command (S32 in full for the partition, S33 for the top without
its drc and function checks, S34 for its levels check, F11 for its function checks).
Every miss is listed in `signoff/pending`. The partition R28 meets setup and hold in
every mode and corner (+4.1 ps at SS, +3.9 ps at FF) with a static drop of 0.24%,
but its router left 31 violations in one spot of the band
(R27, from the same commit's RTL and flow, left none), so S32 fails on routing, drc
and lvs, and its clock slew at TT (64.3 ps against 60 ps at three MBIST compare
registers) and pin slew (47 pins at SS) stay open. The top T27 misses setup by
22.8 ps at SS (21 endpoints, from `req1_valid` into the request port register) and
hold by 10.7 ps at FF (24 endpoints), and leaves 215 routing violations in one spot
of its column, with 17 shorts in the GDS. It has had no timing ECO.

## Targets and measured results

Each figure names the run that made it (see `runs/runs.rst`).

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 1.111 ns at SS, 0.63 V, 100 C | `sf_bank` R28 with its ECO: setup met in every mode and corner, +4.1 ps at SS (R26 and R27 +5.8 ps). `sf_top` T27 on R28's views: -22.8 ps (21 endpoints, `req1_valid` into `u_req_port1.port_data`; T25 -23.5 ps). Flat across both levels (T27 with R28): -19.5 ps in the top's logic | S32, S27, S33, S28, X14 |
| placement goal | WNS no worse than -56 ps | `sf_bank` -8.1 ps (TNS -35.4 ps, ideal clocks); `sf_top` -28.8 ps (TNS -189.1 ps; T26 -26.2 ps from the same inputs) | R28, T27, T26 |
| hold at FF | met | `sf_bank` met in every mode and corner, +3.9 ps at FF (R28; R27 +2.5 ps); `sf_top` T27 -10.7 ps at FF (24 endpoints, the inner partitions' responses into the top's arrival registers), -7.0 ps at SS, with no ECO (T25: -12.1 ps); flat (T27 with R28) -29.5 ps at FF and -42.5 ps at SS, between the partitions' response registers and the top's arrival registers | S32, S33, S27, S28, X14 |
| lookup rate at 32 entries | 2.0 per cycle | 2.0000 over the testbench window of 5,000 cycles; 1.99998 over 10^6 cycles | bench `test=workload`, model M3 |
| lookup rate at 16 entries | at least 1.8 | 1.99907 over 10^6 cycles | model M3 |
| MBIST | within 40,000 core cycles | 2,588 cycles on the RTL and on the flat final netlists (top T27 with the partition R28) | F11, N56 |
| partition utilization | 54% | 54.8% routed (R28, as R27 and R26) | N57 |
| SLVT share | at most 28% | `sf_bank` 7.4% of 30,940 cells after the ECO, as the floorplan check counts them (R28; R27 8.1%) | N57 |
| partition size | 26,000 cells planned | 20,029 at synthesis | B5 |
| top size | 17,000 cells planned | 32,319 at synthesis (`REPLAY_DEPTH` 32) | T21 |
| whole block | 121,000 cells planned | 112,435 at synthesis (4 x 20,029 + 32,319) | R10, T21 |
| outline | strip of about 5:1 | `sf_bank` 197.532 x 150.120 um, `sf_top` 913.950 x 154.440 um (5.9:1) | specification, R13, T27 |
| scan chains | at most 400 flops, within 2% | 63 chains of 350 to 356 across both levels (1.71%), 17 lockup latches; all 63 shifted through the top's final netlist with the partitions' (T27 with R28), the partition's 10 (354 and 355 flops) through its final netlist (R28) | T27, N52, N53 |
| routing | no overflow, no violation | `sf_bank` R28: global route 0 overflow after repair, 31 violations after 21 detailed passes in one spot of the band (30 read by sign-off, 3 shorts), 2 shorts in the GDS (S32); R27 and R26 routed with none; `sf_top` T27 0 overflow (7 and 9 extra iterations), 215 violations after 21 passes, all in one spot of the column (x 492 to 495 um, y 103 to 111 um), 17 shorts in the GDS (T25: 190 in the same spot) | R28, S32, R27, T27, S33 |
| static IR drop | 2.0% top, 0.4% partition | `sf_bank` 0.24% on VDD and 0.23% on VSS over its own M5 pins, with the row-end straps (R28, as R26; R20 without the straps 1.12% and 0.70%); `sf_top` 1.34% and 1.19% from its bumps, at the workload's power (T27; T25 1.19% and 1.04%) | S32, S20, S33 |
| coverage | 90% of lines and branches | `sf_top` 99.8% and 99.7% (9551b57), `sf_bank` 100% and 100% | F11, S32 |
| mutants | 26 of 30 and 14 of 20 caught | `sf_top` 28 and 18 (9551b57), `sf_bank` 30 and 19 | F11, S32 |
| sign-off | SIGNOFF PASS at both levels | `sf_bank` SIGNOFF FAIL on R28: 23 checks pass, routing, drc and lvs fail on the route's 31 violations (their pending rows are new), clocks and electrical open; `sf_top` SIGNOFF FAIL on T27 without drc and the function checks: 16 checks pass, macros fails only on its pending row, which had nothing left to hold and is removed, and slack, routing, lvs and electrical are open, levels open on S32 (S34); the function checks pass (F11) | S32, S33, S34, F11 |

## Open items

- The partition's band cells of five or more inputs keep a free site at each side
  (commit 1d337b2). With it the detailed routes of R26 and R27 ended with no violation
  after 21 passes, where R24 left 174 in three crowded spots of the band after eleven.
  R28, from the same RTL and flow, left 31 in one spot of the band (x 75 to 81 um,
  y 49 to 56 um): its global route and repair did not repeat R27's (see the item on
  repeatability below).
- Nets of more than 32 loads that reach two columns still get fanout buffers that
  serve both (R20: `fanout2148` in column 3 drives 16 loads in column 2). Four trial
  placements that gave each column's loads a buffer of their own ahead of repair
  failed (B27 to B30 in `runs/bank_route.rst`): repair_design left the new nets
  unsplit, crashed once the timing graph was rebuilt, or, ahead of the timing-driven
  pass, took only the clock and the scan enable.
- The partition misses the slew limit at 47 pins at SS (worst 439.8 ps, R28, S32;
  R27: 19 pins, 345.5 ps) after its ECO's threshold-voltage swaps, and the clock slew
  at TT at three MBIST compare registers of `g_pair[0]` (64.3 ps against 60 ps, S32;
  R27: five, 67.3 ps). The causes below were read on R27 and not traced again on
  R28. R27's 19 pins lie on
  three nets of placement's buffers, already SLVT (`place708`, a BUFx3 with 31 loads,
  `place1349`, a BUFx2 with 14, and `place1425`, a BUFx3 with 6). The five registers
  are not on a leaf: they hang on the tree buffer `clkbuf_4_1_0_clk_regs`, whose net
  of 12 pins spans x 20 to 74 um, so the 25 um leaf limit does not reach them. Larger
  drivers and a leaf of their own need an ECO that routes again, which the
  threshold-voltage ECO does not. R26's hold at FF (+2.5 ps, the same
  in R27) leaves little room for flat timing, which read hold inside the partitions
  10.2 ps short on R11 (X12). On R27 with T25 (X13) the worst flat hold misses lie
  between the partitions and the top.
- The partition has no margin in height: cores 0.54 to 1.62 um shorter than R13's,
  with the same 15.67 um columns, overflowed the trial global route by 1,600 to 12,441
  in the columns' lower 25 um (B19 to B24), where R13 reads 59. Its foot drivers need
  regions of their own, which make the placer stop (GPL-0307) on those shorter cores.
- Every global placement pass of the partition ends on the placer's divergence guard,
  on its snapshot of least wire length at an overflow of about 0.25, not at its target
  overflow: a pass diverges a few iterations after its first small region finishes.
  Where that came before the first snapshot, the placer stopped (GPL-0307, R14, R15's
  first try, B22 and B23). R13's flow places on its own outline at four threads; another
  outline or region change can meet the error again. A third pass for the band's logic
  alone, with the columns blocked, did not converge (B20, GPL-0305).
- The partition's timing ECO changes threshold voltages only, because an ECO that
  added or resized cells had to route again: on R13 it made the block worse (R17
  -101.9 ps, R18 -199.6 ps), and on R20 its first detailed pass left 4,914 violations
  where the route had left 136 (R22). It therefore cannot add hold buffers.
- The top's setup misses by 22.8 ps at SS (T27, S33; T25 23.5 ps) from `req1_valid` into
  `u_req_port1.port_data`: the AND of valid and ready enables all 60 bits through
  three fanout buffers in series, and the hold buffers that the repair puts at the
  registers' D pins (for the short paths from the data inputs) sit on that path too.
  The replay entries' clock-gate enables, T22's worst paths (-80.9 ps), read -9.7 ps.
  Hold misses by 10.7 ps at FF (T27; T25 12.1 ps) on the inner partitions' responses
  into the top's arrival registers. T27 has had no timing ECO: the top's ECO stage
  routes again, which needs the route stage's passes once more.
- The top's crossings still reach 0.52 ns of slew at SS (92 pins over 0.32 ns, T27,
  S33; T25: 99 pins, 0.74 ns). Both repeaters of a crossing stand at its height, spread
  by pin rank since T22, but the global route takes some crossings' M6 run elsewhere
  (49 of 814 more than 20 um away in T22), and the vertical wire at each end carries
  the slew.
- The top's routing leaves 215 violations after 21 passes (T27), all in one spot of
  its logic column beside the replay queue's payload macro (x 492 to 495 um, y 103 to
  111 um), and its GDS has 17 shorts there (S33). T25 left 190 in the same spot. The
  top's clock slew passes on T27, and so does the macros check: T27's database holds
  the abstract with obstructions over the whole outline (commit 762a063), equal to the
  routed partition's.
- Runs do not repeat exactly at a fixed thread count. From one floorplan at six
  threads the top's placement read -26.2 ps (T26), -28.8 ps (T27, as T25) and -26.8 ps
  (a trial), and the partition's global route and repair read -81.5 ps on R28 where
  R27 and R26 read -40.0 ps, although placement and tree repeated. The thread counts
  in the Makefile are those of the recorded runs, but a rebuild may give other figures.
- `make signoff` in a build folder that already holds a run takes the views' snapshots
  again: the partition's final `clock_latency.txt` then lands in the placed and tree
  views, and the newer views make the top rebuild from synthesis. Only an empty build
  folder gives the recorded order; the tail of T27's run was therefore given by hand,
  with the Makefile's commands.
- Flat timing (X14, T27 with R28) reads setup -19.5 ps in the top's logic (the replay
  queue's entries into `issue_writes_reg`), hold -42.5 ps at SS and -29.5 ps at FF from
  `u_bank2`'s response registers into the top's arrival registers, and clocks the
  partitions' registers 77.8 to 92.7 ps before the top's mean at SS (X13 on T25 and
  R27: -10.8 ps, -44.0 ps and -31.0 ps, 32.6 to 82.9 ps). The tree views put the
  partition's registers 16 ps later than the routed partition does (429.0 against
  412.6 ps on R28); the rest of the spread was not traced.
- The partition's `scan_in[4]` met logic with no buffer between (S13); each scan input
  has had its own buffer since commit 9f4bf32, and no scan input is among the 228
  pins over the slew limit at SS in S21's report.
- Scan ports are held to 40% of the core clock in the functional mode by the locked
  limits. Paths from scan inputs, into partitions' scan inputs and to scan outputs are
  timed for setup in shift only, and the lockup latches' paths keep a bound of one
  period outside shift (reasons in `constraints/sf_top/common.sdc`).
- In shift, flat timing (`make flat-timing`) leaves the scan enable free, because
  OpenSTA passes no edge through a clock gate whose test enable is held at 1.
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
| `make -f flow/flow.mk final BLOCK=sf_bank` | the partition through its tree, global and detailed route and final extraction, through the timing ECO when the block's ECO settings name it as the final stage's source (also `gds`, `views VIEW_STAGE=final`) |
| `make -f flow/sf_top/top.mk final` | the top through its trunk, routing and extraction on the partition's views, from the database its settings name (the route's; also `gds`, `bumps`, `pin_orders`, `final_image`) |
| `make -f flow/sf_top/top.mk views` | the top's hand-off views from its final database and SPEF: the abstract LEF, a Liberty model at each sign-off corner (slow, typical, fast) and each mode's SDC with the port budgets resolved on the routed tree, read back on the final netlist |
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
