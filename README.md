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

The design is **not signed off**. The RTL is frozen (commit c91ff7c, see the
specification's section Outline at RTL freeze). Both levels have been taken to GDS
with their detailed routing unfinished, and a full sign-off run at each level lists
every miss in `signoff/pending`. The partition's outline was widened from the routed
area (196.452 um core, R8); the top's last full pass (T17) was made on the earlier,
narrower partition (R5), so the top must be built again on the current one.

## Targets and measured results

Each figure names the run that made it (see `runs/runs.rst`).

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 1.111 ns at SS, 0.63 V, 100 C | `sf_bank` extracted after three detailed passes: setup WNS -98.7 ps, TNS -12.9 ns. `sf_top` extracted after two passes: -35.8 ps, TNS -0.41 ns (on the partition's R5 views). Flat across both levels (T17 with R5): -160.4 ps, the partition's own path | R8, T17, S3, X9 |
| placement goal | WNS no worse than -56 ps | `sf_bank` -35.0 ps (TNS -253.0 ps, ideal clocks); `sf_top` -15.6 ps (TNS -62.1 ps) | B16, T15 |
| hold at FF | met | `sf_bank` -4.1 ps (8 endpoints); `sf_top` -13.4 ps (178 endpoints, request inputs); flat -29.3 ps (344 endpoints, the inner partitions' responses) | S4, S3, X9 |
| lookup rate at 32 entries | 2.0 per cycle | 2.0000 over the testbench window of 5,000 cycles; 1.99998 over 10^6 cycles | bench `test=workload`, model M3 |
| lookup rate at 16 entries | at least 1.8 | 1.99907 over 10^6 cycles | model M3 |
| MBIST | within 40,000 core cycles | 2,588 cycles on the RTL and on the flat final netlists (top T17 with the partition R5) | F3, N21 |
| partition utilization | 54% | 54.1% after routing, 52.1% placed | R8, B16 |
| SLVT share | at most 28% | `sf_bank` 10.3% of 27,254 cells after routing | R8 |
| partition size | 26,000 cells planned | 20,029 at synthesis | B5 |
| top size | 17,000 cells planned | 32,564 at synthesis (`REPLAY_DEPTH` 32) | C1 |
| whole block | 121,000 cells planned | 112,680 at synthesis (4 x 20,029 + 32,564) | B5, C1 |
| outline | strip of about 5:1 | `sf_bank` 197.532 x 150.120 um, `sf_top` 914.438 x 154.440 um (5.9:1), from the routed area; T17 was built at 883.332 um | specification, R8 |
| scan chains | at most 400 flops, within 2% | 63 chains of 350 to 356 across both levels (1.71%), 16 lockup latches; all 63 shifted through the top's final netlist with the partitions', the partition's 10 through its final netlist | T12, N19, N17 |
| routing | no overflow, no violation | `sf_bank` global route 352 overflow after repair (none on M3 or M5), 9,822 violations after three passes; `sf_top` 0 overflow, 5,764 violations after two passes | R8, T17 |
| static IR drop | 2.0% top, 0.4% partition | `sf_bank` 1.13% on VDD and 1.03% on VSS over its own M5 pins; `sf_top` 4.61% and 4.87% from the bumps, at the workload's power | S4, S3 |
| coverage | 90% of lines and branches | `sf_top` 99.8% and 99.7%, `sf_bank` 100% and 100% | F5 |
| mutants | 26 of 30 and 14 of 20 caught | `sf_top` 28 and 18, `sf_bank` 30 and 19 | F6 |
| sign-off | SIGNOFF PASS at both levels | `sf_bank` SIGNOFF FAIL on R8: 19 checks pass, clocks and record fail, six open; `sf_top` SIGNOFF FAIL on T17 (see `runs/signoff.rst`) | S4, S3 |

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
  tree's delay and leaf buffers sit: the top row of each column, whose nearest strap
  lies 3 um away, and the rows just above the PLRU macros. A strap every 2.7 um in
  place of 5.4 um, or keeping the tree's buffers off those rows, is the next trial.
- The top's drop is 4.61% against its 2.0% share (S3), worst over `u_bank3` and at the
  payload macro: its grid above the partitions needs the same analysis.
- The top's detailed routing took 39 minutes a pass in its column (20,310 violations
  after the first, 5,764 after the second), and stops there. Its final database was
  written after extraction in T17, which drops the router's patches; the final stage
  now writes it first. Its GDS misses 12 wires on M2 (S3, check lvs).
- The top's hold misses are its request inputs (-13.4 ps at FF) and, flat, the inner
  partitions' responses (-29.3 ps): the partitions' registers are clocked 9 to 24 ps
  before the top's mean in the flat analysis (X9). Its slew misses include `tap_tck`,
  which reaches its tree's root over the whole column (0.89 ns at SS).
- The timing ECO stage (repair on the extracted wires, then routing of what changed)
  is written for neither level yet; it waits for routes that finish.
- Scan ports are held to 40% of the core clock in the functional mode by the locked
  limits. Paths from scan inputs, into partitions' scan inputs and lockup latches,
  and to scan outputs are timed for setup in shift only (reason in
  `constraints/sf_top/common.sdc`).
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
