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

*`sf_bank` after three detailed routing passes: the eight 256x128 entry macros as four
facing pairs along the north edge with their write and read logic in the columns
between them, the logic band below, the two PLRU register files in the south-west
corner, pins on the east edge (run R8 in `runs/bank_route.rst`).*

![sf_top routed](runs/sf_top_route.png)

*`sf_top` after four detailed routing passes: the four partitions with the logic
column between the inner two and the channels beside them (run T18 in
`runs/top_route.rst`).*

The design is **not signed off**. The RTL is frozen (commit c91ff7c, see the
specification's section Outline at RTL freeze). Both levels have been taken to GDS
with a full sign-off run at each level, and every miss is listed in `signoff/pending`.
The top was built again on the current partition (R8) from synthesis (T18): its
routing ends with 321 violations and its static drop meets its share (1.35%), but
its hold at the inner partitions' inputs misses by 96 ps, and its timing ECO stage
has not yet run on it. The partition's routing is the largest open item.

## Targets and measured results

Each figure names the run that made it (see `runs/runs.rst`).

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 1.111 ns at SS, 0.63 V, 100 C | `sf_bank` extracted after three detailed passes: setup WNS -98.7 ps, TNS -12.9 ns. `sf_top` extracted after four passes, on R8's views: -36.9 ps (67 endpoints, the replay queue's clock-gate enables). Flat across both levels (T18 with R8): -98.4 ps, the partition's own path | R8, S7, X10 |
| placement goal | WNS no worse than -56 ps | `sf_bank` -35.0 ps (TNS -253.0 ps, ideal clocks); `sf_top` -6.6 ps (TNS -16.8 ps) | B16, T18 |
| hold at FF | met | `sf_bank` -4.1 ps (8 endpoints); `sf_top` -96.1 ps (163 endpoints, the top's registers into the inner partitions' inputs, whose clock arrives late behind misplaced delay chains), with no ECO; flat (T18 with R8) -119.9 ps, the inner partitions clocked 118 and 125 ps after the top | S4, S7, X10 |
| lookup rate at 32 entries | 2.0 per cycle | 2.0000 over the testbench window of 5,000 cycles; 1.99998 over 10^6 cycles | bench `test=workload`, model M3 |
| lookup rate at 16 entries | at least 1.8 | 1.99907 over 10^6 cycles | model M3 |
| MBIST | within 40,000 core cycles | 2,588 cycles on the RTL and on the flat final netlists (top T18 with the partition R8) | F3, N24 |
| partition utilization | 54% | 54.1% after routing, 52.1% placed | R8, B16 |
| SLVT share | at most 28% | `sf_bank` 10.3% of 27,254 cells after routing | R8 |
| partition size | 26,000 cells planned | 20,029 at synthesis | B5 |
| top size | 17,000 cells planned | 32,319 at synthesis (`REPLAY_DEPTH` 32) | T18 |
| whole block | 121,000 cells planned | 112,435 at synthesis (4 x 20,029 + 32,319) | B5, T18 |
| outline | strip of about 5:1 | `sf_bank` 197.532 x 150.120 um, `sf_top` 914.274 x 154.440 um (5.9:1), from the routed area | specification, R8, T18 |
| scan chains | at most 400 flops, within 2% | 63 chains of 350 to 356 across both levels (1.71%), 18 lockup latches; all 63 shifted through the top's final netlist with the partitions' (T18 with R8), the partition's 10 through its final netlist | T18, N22, N17 |
| routing | no overflow, no violation | `sf_bank` global route 352 overflow after repair (none on M3 or M5), 9,822 violations after three passes; `sf_top` 0 overflow, 321 violations after four passes | R8, T18 |
| static IR drop | 2.0% top, 0.4% partition | `sf_bank` 1.13% on VDD and 1.03% on VSS over its own M5 pins (0.27% and 0.23% with the row-end straps of G4, not yet built); `sf_top` 1.35% and 1.28% from its 54 bumps, at the workload's power | S4, S7, G4 |
| coverage | 90% of lines and branches | `sf_top` 99.8% and 99.7%, `sf_bank` 100% and 100% | F5 |
| mutants | 26 of 30 and 14 of 20 caught | `sf_top` 28 and 18, `sf_bank` 30 and 19 | F6 |
| sign-off | SIGNOFF PASS at both levels | `sf_bank` SIGNOFF FAIL on R8: 19 checks pass, clocks and record fail, six open; `sf_top` SIGNOFF FAIL on T18: 17 checks pass, rtl, macros, ir and constrained fail only on their pending rows (since removed), six open (see `runs/signoff.rst`) | S4, S7 |

## Open items

- The partition's detailed routing leaves 9,822 violations after three passes (R8):
  5,880 in the columns, most where the read bands meet the write bands, and 3,865 in
  the band's stripe under the macro row, which the timing-driven placement packs to
  60 to 79% while the band's lower 30 um stays nearly empty. A lower placement density
  spread the band but pushed the columns' own logic out of them and overflowed their
  feet (B13, B14). The route stage stops after three passes.
- The partition's cycle-5 broadcast from `u_lookup` into the four columns
  (`forward_same_c5`) is its worst path, with the slices' gated `clk_c6` branches
  about 60 ps earlier than the mean; one of those registers also misses the port skew
  limit by 2.8 ps (S4, check clocks).
- The partition's drop (1.13%) comes from rail segments fed from one side, where the
  tree's delay and leaf buffers sit: the last 4 um of rows whose nearest strap falls in
  a macro's halo. An M5 pair inside each such row end read 0.27% and 0.23% on R8's
  placement (G4 in `runs/power_grid.rst`); it costs about 20 M5 tracks in each column
  and waits for the next partition run.
- The partition's band placed again at a lower density (B17, three attempts) gave no
  less global-route overflow than R8, and the tree builder left one slot gate's clock
  pin open in two of the attempts. R8 stays the partition.
- The top's hold misses by 96.1 ps at the inner partitions' inputs (S7): the tree's
  net repair put a repeater ahead of an outer partition's trunk buffer, so the delay
  chain meant for the inner partition took both and was placed 200 um from its driver
  and its load. The balance now follows such repeaters; T18 was built before that.
  The ECO stage's repair on T18 reached setup +7.6 ps and hold -7.7 ps with 1,834 hold
  buffers before its routing, which was stopped unfinished.
- The top's crossing repeaters drive the wires across a partition and reach 0.60 ns of
  slew at SS (491 pins over 0.32 ns, S7).
- The top's routing leaves 321 violations after four passes (T18), 97 of them V6 cut
  spacing where crossing nets pass the grid's M6 to M7 via arrays; its GDS has 29
  shorts (S7).
- The top's grid (G12) was built on T18's global route, which had been made on the
  older grid. G13 keeps M6 at 5.4 um and reads 1.84% and 1.63%.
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
| `make -f flow/flow.mk final BLOCK=sf_bank` | the partition through its tree, global and detailed route and extraction (also `gds`, `views VIEW_STAGE=final`) |
| `make -f flow/sf_top/top.mk final` | the top through its trunk, routing, timing ECO and extraction on the partition's views (also `gds`, `bumps`, `pin_orders`, `final_image`) |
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
