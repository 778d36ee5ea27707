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
column between the inner two and the channels beside them (run T25 in
`runs/top_route.rst`).*

The design is **not signed off**. The RTL is frozen (commit 64f0a1a, see the
specification's section Outline at RTL freeze). Both levels have been taken to GDS
on the frozen RTL and through the sign-off command (the partition R27 in full, S27;
the top T25 on R27's views without its drc, S28, with the function checks in F9),
and every miss of those runs is listed in `signoff/pending`. The partition R27
(R26 rebuilt, with the same figures) meets setup and hold in every mode and corner
(+5.8 ps at SS, +2.5 ps at FF), routes with no violation, and passes DRC and the
GDS's short and open trace, with a static drop of 0.24% and 0.23% (limit 0.4%). Two
of its items stay open: the clock slew at TT at five MBIST compare registers
(67.3 ps against 60 ps) and 19 pins over the slew limit at SS. The top T25 misses
setup by 23.5 ps at SS (21 endpoints, from `req1_valid` into the request port
register) and hold by 12.1 ps at FF (24 endpoints), and leaves 190 routing
violations in one spot of its column, with 17 shorts in the GDS. It has had no
timing ECO.

## Targets and measured results

Each figure names the run that made it (see `runs/runs.rst`).

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 1.111 ns at SS, 0.63 V, 100 C | `sf_bank` R26 with its ECO: setup met in every mode and corner, +5.8 ps at SS (R24 +8.1 ps; R23 without ECO -38.1 ps). `sf_top` T25 on R27's views: -23.5 ps (21 endpoints, `req1_valid` into `u_req_port1.port_data`; T22 -80.9 ps into the replay queue's clock-gate enables). Flat across both levels (T22 with R11): -108.8 ps, the partition's own path | S27, S25, S28, S15, X12 |
| placement goal | WNS no worse than -56 ps | `sf_bank` -8.1 ps (TNS -35.4 ps, ideal clocks); `sf_top` -28.8 ps (TNS -189.1 ps) | R27, T25 |
| hold at FF | met | `sf_bank` met in every mode and corner, +2.5 ps at FF (R26; R24 -6.2 ps at five endpoints); `sf_top` T25 -12.1 ps at FF (24 endpoints, the inner partitions' responses into the top's arrival registers), -8.1 ps at SS, with no ECO (T22: -7.1 ps); flat (T22 with R11) -10.2 ps at FF inside the partitions, met at SS (+1.1 ps) | S27, S25, S28, S15, X12 |
| lookup rate at 32 entries | 2.0 per cycle | 2.0000 over the testbench window of 5,000 cycles; 1.99998 over 10^6 cycles | bench `test=workload`, model M3 |
| lookup rate at 16 entries | at least 1.8 | 1.99907 over 10^6 cycles | model M3 |
| MBIST | within 40,000 core cycles | 2,588 cycles on the RTL and on the flat final netlists (top T25 with the partition R27) | F9, N47 |
| partition utilization | 54% | 54.8% routed (R27 and R26; R24 54.0%) | R27 |
| SLVT share | at most 28% | `sf_bank` 8.1% of 30,780 cells after the ECO, as the floorplan check counts them (R27 and R26; R24: 7.9%) | R27 |
| partition size | 26,000 cells planned | 20,029 at synthesis | B5 |
| top size | 17,000 cells planned | 32,319 at synthesis (`REPLAY_DEPTH` 32) | T21 |
| whole block | 121,000 cells planned | 112,435 at synthesis (4 x 20,029 + 32,319) | R10, T21 |
| outline | strip of about 5:1 | `sf_bank` 197.532 x 150.120 um, `sf_top` 913.950 x 154.440 um (5.9:1) | specification, R13, T25 |
| scan chains | at most 400 flops, within 2% | 63 chains of 350 to 356 across both levels (1.71%), 17 lockup latches; all 63 shifted through the top's final netlist with the partitions' (T25 with R27), the partition's 10 (354 and 355 flops) through its final netlist (R27) | T25, N48, N50 |
| routing | no overflow, no violation | `sf_bank` R26: global route 0 overflow after repair, 0 violations after 21 detailed passes, no short or open in the GDS (S25); R24: 174 violations after eleven passes; `sf_top` T25 0 overflow, 190 violations after 21 passes, all in one spot of the column (x 491 to 495 um, y 105 to 112 um), 17 shorts in the GDS (T22: 561 after four passes) | R27, S27, R24, T25, S28 |
| static IR drop | 2.0% top, 0.4% partition | `sf_bank` 0.24% on VDD and 0.23% on VSS over its own M5 pins, with the row-end straps (R26; R24 0.27% and 0.23%; R20 without the straps 1.12% and 0.70%); `sf_top` 1.19% and 1.04% from its bumps, at the workload's power (T25; T22 1.35% and 1.28%) | S27, S24, S20, S28 |
| coverage | 90% of lines and branches | `sf_top` 99.8% and 99.7% (64f0a1a), `sf_bank` 100% and 100% | F9, S27 |
| mutants | 26 of 30 and 14 of 20 caught | `sf_top` 28 and 18 (64f0a1a), `sf_bank` 30 and 19 | F9, S27 |
| sign-off | SIGNOFF PASS at both levels | `sf_bank` SIGNOFF OPEN on R27 (R26 rebuilt): 25 checks pass, clocks and electrical open; `sf_top` SIGNOFF FAIL on T25 without drc and the function checks: 15 checks pass, macros fails on the placed abstract in its database, clocks fails only on its removed pending row, and slack, routing, lvs, electrical and levels are open (see `runs/signoff.rst`); the function checks pass (F9), gatesim passes (S29) | S27, S28, S29, F9 |

## Open items

- The partition's band cells of five or more inputs keep a free site at each side
  (commit 1d337b2). With it the detailed route of R26 ended with no violation after
  21 passes, where R24 left 174 in three crowded spots of the band after eleven.
- Nets of more than 32 loads that reach two columns still get fanout buffers that
  serve both (R20: `fanout2148` in column 3 drives 16 loads in column 2). Four trial
  placements that gave each column's loads a buffer of their own ahead of repair
  failed (B27 to B30 in `runs/bank_route.rst`): repair_design left the new nets
  unsplit, crashed once the timing graph was rebuilt, or, ahead of the timing-driven
  pass, took only the clock and the scan enable.
- The partition misses the slew limit at 19 pins at SS (worst 345.5 ps, one pin at
  TT) after its ECO's threshold-voltage swaps, and the clock slew at TT at five MBIST
  compare registers of `g_pair[0]` (67.3 ps against 60 ps, S25). The 19 pins lie on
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
- The top's setup misses by 23.5 ps at SS (T25, S28) from `req1_valid` into
  `u_req_port1.port_data`: the AND of valid and ready enables all 60 bits through
  three fanout buffers in series, and the hold buffers that the repair puts at the
  registers' D pins (for the short paths from the data inputs) sit on that path too.
  The replay entries' clock-gate enables, T22's worst paths (-80.9 ps), read -9.7 ps.
  Hold misses by 12.1 ps at FF on the inner partitions' responses into the top's
  arrival registers. T25 has had no timing ECO: the top's ECO stage routes again,
  which needs the route stage's passes once more.
- The top's crossings still reach 0.74 ns of slew at SS (99 pins over 0.32 ns, S28;
  T22: 141 pins, 0.70 ns). Both repeaters of a crossing stand at its height, spread
  by pin rank since T22, but the global route takes some crossings' M6 run elsewhere
  (49 of 814 more than 20 um away in T22), and the vertical wire at each end carries
  the slew.
- The top's routing leaves 190 violations after 21 passes (T25), all in one spot of
  its logic column (x 491 to 495 um, y 105 to 112 um), and its GDS has 17 shorts
  there (S28). T22 left 561 after four passes. The top's clock slew passes on T25.
- T25's tree and routes were built on the partition's tree-stage views, so that the
  top routed beside the partition. Its database therefore holds the placed abstract,
  whose obstructions start 0.54 um from the partition's west side where the routed
  one's start 0.421 um in, and the sign-off macros check fails on it (S28). The views
  write the obstructions over the whole outline since commit 762a063, so the next top
  run holds the same abstract at every stage.
- Flat timing (X13, T25 with R27) reads setup -10.8 ps in the top's logic, hold
  -44.0 ps at SS and -31.0 ps at FF from `u_bank2`'s response registers into the top's
  arrival registers, and clocks the partitions' registers 32.6 to 82.9 ps before the
  top's mean at SS. The tree views put the partition's registers 17 ps later than the
  routed partition does; the rest of the spread was not traced.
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
