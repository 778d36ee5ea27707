=====================================
Sign-off runs of the partition, S1
=====================================

S1 is the first whole ``signoff run signoff/sf_bank.toml`` (signoff 1.6d, six jobs,
2026-12-20), on the partition of R5: routed with one detailed pass, filled,
extracted and streamed to GDS (commit 431d8e8). It took 23 minutes and ended::

   SIGNOFF FAIL sf_bank (not signed off): 21 passed; failed: routing, ir, drc, lvs,
   slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Everything that does not depend on the finished wires passed: the bench on the
RTL and on the synthesized and final netlists (``gatesim``), coverage and the
mutants, equivalence of the final netlist with the synthesized one and with the
RTL (with ``scan_en`` at 0), structure, crossings, placement, grid, macros,
parasitics, corners, clocks, the constraints (``sdc``, ``constrained``,
``exceptions``) and power.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -160.6 ps at SS in ``func``, ``mbist`` and ``capture``, 564 endpoints;
       hold -26.3 ps at FF in ``shift`` and ``capture`` (``bist_mode`` into
       ``u_bist.mode_q_reg``), -3.3 ps in ``func`` (``scan_in[3]``)
     - the cycle-5 broadcast into the columns on wires with shorts; the
       ``bist_mode`` input counts from the mean arrival, and its register is
       clocked late
   * - electrical
     - 879 pins over 320 ps at SS, worst 463 ps
     - the same wires
   * - routing
     - 31,391 router violations, in the columns above all
     - one detailed pass (R5)
   * - lvs
     - 1,187 shorts traced from the GDS
     - the same
   * - drc
     - spacing, width and via rules on M2 to M5 (M4.S.2 568, M4.AUX.3 255, M4.S.1 184,
       V4.S.1-2-3 179, M5.S.2 118 and fewer of others)
     - the same
   * - ir
     - 1.10% on VDD, 0.96% on VSS, against 0.4%, worst at (16.4, 34.3) um
     - the partition fed over its 35 M5 pin shapes alone, with 2.0 mW on each entry
       macro, 0.7 mW on each PLRU register file and 53.0 mW of workload power
   * - record
     - no row in ``runs/signoff.csv``
     - recorded afterwards from the same database by ``signoff run --record`` with
       the checks that give the main figures (S2), which writes that file

Main figures of S1: 22,001 cells at synthesis, die 28,486 um2, core 28,120 um2,
cell area 3,903.1 um2, wire length 337,400 um, power 53.0 mW at 1.111 ns,
2,588 MBIST cycles, 2.0 lookups a cycle.

Our own checks on the same database and netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift`` on ``final_netlist.v``
     - 10 chains of 354 and 355 flip-flops shift through, 11 passed (N14)
   * - ``reset-xcheck`` on ``final_netlist.v``
     - no control output unknown after reset, 1 passed (N15)
   * - ``mbist-flat`` on the top's netlist after its tree (T16) with the
       partition's ``final_netlist.v``
     - passes in 2,588 core cycles (N16)
   * - ``check_floorplan`` on ``final.odb``
     - 14 of 15: utilization 56.3% against 54% +/- 2 fails; SLVT 8.7% of 27,140
       cells; chains, pins, keep-outs, taps and layers pass

The top's whole run was not made: the top has no final database yet (T16).

Partition on its widened outline (S4)
=====================================

S4 is ``signoff run signoff/sf_bank.toml`` on R8 (commit 03c6e81, six jobs,
30 minutes, 2026-12-21): SIGNOFF FAIL, 19 checks pass, ``clocks`` and ``record``
fail, and six are open on the pending list.

.. list-table::
   :header-rows: 1

   * - Check
     - S1 (R5)
     - S4 (R8)
   * - slack
     - setup -160.6 ps (564 endpoints); hold -26.3 ps in shift and capture at
       ``bist_mode``, -3.3 ps in func
     - setup -98.7 ps (438 endpoints, ``u_lookup.forward_same_c5`` into the slices'
       ``word_c6``); hold -4.1 ps at FF (8 endpoints, ``word_c5`` into an MBIST
       expect register's scan input); the MBIST select's hold is met
   * - clocks
     - pass
     - port skew 58.3 ps against 55.6 ps at one port register
       (``g_pair[0].u_slice.word_c6[32]``, clocked at 359.7 ps against a mean of
       418.0 ps)
   * - electrical
     - 879 pins over the 320 ps slew limit at SS, worst 463 ps
     - 515 pins, worst 397 ps
   * - routing
     - 31,391 router violations
     - 9,822 (R8)
   * - lvs
     - 1,187 shorts
     - 475 shorts
   * - drc
     - spacing, width and via rules on M2 to M5
     - 630 markers in 8 judged rules (M4.S.2 230, M4.AUX.3 156, M4.S.1 114, V4.S.1-2-3 61,
       M5.S.2 56, V3.S.2 8, V3.W.1 3, M3.W.1 2) on 64 of 320 windows
   * - ir
     - 1.10% on VDD, 0.96% on VSS
     - 1.13% on VDD at ``delaybuf_17_clk`` (68.1, 149.3) um, 1.03% on VSS at
       ``delaybuf_15_clk`` (16.4, 34.0) um
   * - record
     - no row in ``runs/signoff.csv``
     - the file holds R5's figures; rewritten from R8 by S5

Main figures of S4: 22,001 cells at synthesis, die 29,654 um2, core 29,279 um2,
cell area 3,913.3 um2, wire length 348,130 um, power 53.1 mW at 1.111 ns,
2,588 MBIST cycles, 2.0 lookups a cycle.

On the same database and netlist our scan shift check passed with 10 chains of
354 and 355 flip-flops (N17), the four-state reset check passed (N18), and our
floorplan check passed all 15 items (54.1% of the core, SLVT 10.3%).

First whole run of the top (S3)
===============================

S3 is ``signoff run signoff/sf_top.toml`` on T17 (commits 1595894 and 25b5505,
six jobs, 2026-12-21), with the partition's R5 views, GDS and run (S1). The top's
final database of T17 was written after extraction, so it carries no router
patches. Results by check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, design, grid, bench, coverage, parasitics, corners,
       power, gatesim, exceptions, sdc
     - pass
   * - structure
     - 16 lockup latches, two constant response bits and four unread byte-offset
       bits not listed; listed since (S6 passes, 7 of 7)
   * - crossings
     - the two reset synchronisers, the MBIST run bit and status into the TAP, and
       the scan inputs not listed; listed since (S6 passes, 11 of 11)
   * - equiv
     - 40 partition scan inputs that the chains rewire differ from the synthesized
       netlist; ``[[inserted]]`` takes only the level's own ports (S6)
   * - rtl
     - 2 outputs (``req0_ready``, ``s_axi_wready``), 2,368 register next states and
       98 partition inputs differ from the RTL, with 152 RTL registers without a
       partner; not yet diagnosed
   * - macros
     - ``sf_bank``'s LEF differs from the one in the layout in 11 obstructions: the
       top was placed on the partition's placed views, and its database keeps that
       abstract
   * - electrical
     - 355 pins over the 320 ps slew limit at SS, worst ``clkbuf_0_tap_tck/A`` at
       0.89 ns (``tap_tck`` reaches its tree over the column) and the crossing
       repeaters of ``u_bank0``'s request tag (0.57 ns)
   * - slack
     - setup -35.8 ps at SS (40 endpoints, replay queue to ``issue_index`` and
       ``u_crossbar.bank_tag``); hold -13.4 ps at FF (178 endpoints, the request
       inputs into the port registers), -4.1 ps at SS
   * - clocks
     - clock slew at TT up to 84.7 ps against 60 ps at 59 replay-entry registers
   * - constrained
     - clk to axi_clk: no bound on 6 scan paths into ``u_axi_slave`` registers, which
       the false path from the lockup latches leaves open
   * - lvs
     - 320 shorts, and 12 wires on M2 of the database missing from the GDS
   * - routing
     - the router's violations of two passes (5,764), and no patch in the database
   * - ir
     - 4.61% on VDD at ``u_bank3`` (780.8, 77.2) um and 4.87% on VSS at the payload
       macro, against 2.0%, from the 51 bumps

The run's ``drc`` (108 of its windows done after about 50 minutes), ``mutants``,
``levels`` and ``record`` had not ended when these records were written, and the
session's end stops them. ``levels`` cannot pass while the partition's own run
(S1) is not PASS.

The top on R8 (S7)
==================

S7 is ``signoff run signoff/sf_top.toml`` on T18 (commit 85578fc, its grid of
fe3f663 and the constraints of f8ecb18, 2026-12-21) with the partition's R8 views,
GDS and run (S4). It ran in three parts to keep the cores busy: ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants`` on two jobs while T18 was routed, the layout
checks on six jobs once its GDS was written, and ``drc`` apart on three. ``goals``
reported an error in the layout part only because ``bench`` had run in the first,
and ``record`` because ``runs/signoff.csv`` had no row for the top yet. S8 wrote
the top's 14 figures there (``--record`` with ``bench``, ``size``, ``placement``,
``routing``, ``power`` and ``slack``), with the same slacks as S7.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - pass (28 of 30 and 18 of 20 mutants caught)
   * - placement, size, grid, structure, equiv, crossings, parasitics, corners, power,
       gatesim, sdc, exceptions
     - pass
   * - rtl, macros, ir, constrained
     - pass, failed only on their pending rows, which were removed: the partitions'
       scan inputs held low under ``[[inserted]]``, the routed abstract from the
       floorplan on, the new grid (1.35% on VDD and 1.28% on VSS from 54 bumps), and
       the lockup latches' bound
   * - electrical
     - 491 pins over 0.32 ns at SS, worst the crossing repeater
       ``u_bank0_req_txn_id_6__west_gap/A`` at 0.60 ns; ``tap_tck`` is no longer among
       them
   * - slack
     - setup -36.9 ps at SS (67 endpoints, into the replay entries' clock-gate
       enables); hold -96.1 ps at FF (163 endpoints, into the inner partitions'
       inputs) and -14.5 ps at SS
   * - clocks
     - clock slew at TT 76.6 ps against 60 ps at 5 registers
   * - lvs
     - 29 shorts, one of them joining VDD and VSS
   * - routing
     - 312 violations read from the database, 97 of them V6 cut spacing
   * - levels
     - the partition's run S4 is not PASS

The ``drc`` part had checked 69 of its 295 windows after 65 minutes on three jobs
and was stopped for the session's end, so its result is not known.

The partition on R10 (S9, S10)
==============================

S9 is ``signoff run signoff/sf_bank.toml`` on R10 (commit a26fb51, six jobs, 26
minutes, 2026-12-21), on a new machine: SIGNOFF FAIL, 20 checks pass, ``record``
fails on the three figures that it newly reads (``excepted_endpoints``,
``exceptions``, ``timed_endpoints``) and ``clocks`` fails only because its pending
row had nothing left to hold, and six are open on the pending list. S10 (``--only
bench,size,placement,routing,power,slack,exceptions,constrained,record --record``)
wrote R10's figures to ``runs/signoff.csv``, with the same slacks as S9.

.. list-table::
   :header-rows: 1

   * - Check
     - S4 (R8)
     - S9 (R10)
   * - slack
     - setup -98.7 ps (438 endpoints); hold -4.1 ps at FF (8 endpoints)
     - setup -109.3 ps in func, mbist and capture (557 endpoints in func, by 27.7 ns
       in all, ``u_lookup.push_write_c6`` into ``target_entry_c6``); hold -15.9 ps at
       FF (90 endpoints, the request inputs into ``u_input``'s cycle-3 registers),
       -13.1 ps at TT and -10.6 ps at SS (``scan_in[3]`` into a PLRU register's scan
       input)
   * - clocks
     - port skew 58.3 ps against 55.6 ps at ``g_pair[0].u_slice.word_c6[32]``
     - pass: the buffers ahead of the cycle-6 gates brought ``word_c6`` within the
       limit; the pending row is removed
   * - electrical
     - 515 pins over the 320 ps slew limit at SS, worst 397 ps
     - 462 pins at SS (242 at TT, 328 at FF), worst ``place1762/A`` at 441 ps; and
       ``scan_in[4]`` meets logic with no buffer between
   * - routing
     - 9,822 router violations
     - 3,508 read from the database (917 shorts among them)
   * - lvs
     - 475 shorts
     - 140 shorts, one chain of them joining VDD and VSS through signal nets
   * - drc
     - 630 markers in 8 judged rules
     - 237 markers in 6 judged rules (M4.S.2 104, M4.AUX.3 48, V4.S.1-2-3 33,
       M4.S.1 32, M5.S.2 18, V3.S.2 2)
   * - ir
     - 1.13% on VDD, 1.03% on VSS
     - the same grid and the same figures: 1.13% at ``delaybuf_17_clk``, 1.03% at
       ``delaybuf_15_clk``

Main figures of S9: 22,001 cells at synthesis, 27,255 placed, 54.1% of the core,
cell area 3,918.3 um2, wire length 349,057 um, power 53.1 mW at 1.111 ns, 2,588
MBIST cycles, 2.0 lookups a cycle, 100% of lines and branches covered.

The top on R10 (S11)
====================

S11 is ``signoff run signoff/sf_top.toml --only`` every check but ``bench``,
``coverage``, ``mutants``, ``goals``, ``record`` and ``drc``, on T21 with R10's views,
GDS and run (S9), eight jobs, 38 minutes, 2026-12-21. The function checks were left
out because the RTL, benches and constraints are those that CI's run of the same
commit passed (C8), and ``drc`` because a top's drc is left out until the rest
passes. It ended SIGNOFF FAIL: 17 checks pass, ``macros`` fails, and six are open.

.. list-table::
   :header-rows: 1

   * - Check
     - S7 (T18 with R8)
     - S11 (T21 with R10)
   * - lock, placement, size, design, structure, grid, equiv, crossings, parasitics,
       corners, power, rtl, gatesim, exceptions, constrained, sdc
     - pass
     - pass
   * - ir
     - 1.35% on VDD, 1.28% on VSS
     - pass: 1.35% on VDD at the payload macro, 1.28% on VSS at ``u_bank3``, from 54
       bumps
   * - macros
     - pass on the routed abstract
     - fail: T21's database holds the partition's placed abstract (11 obstruction
       layers differ), since the top was routed before R10's routed abstract existed
   * - electrical
     - 491 pins over 0.32 ns at SS, worst 0.60 ns
     - 550 pins at SS (519 at TT, 662 at FF), worst
       ``u_bank0_rsp_data_44__column_west/A`` at 0.79 ns, the end of a crossing over
       ``u_bank1``; 63 request and AXI inputs meet logic with no buffer between
   * - slack
     - setup -36.9 ps (67 endpoints); hold -96.1 ps at FF (163 endpoints)
     - setup -34.9 ps (36 endpoints, into the replay entries' clock-gate enables);
       hold -15.8 ps at FF (55 endpoints), -14.5 ps at SS and -13.1 ps at TT, the inner
       partitions' responses into the response buffers
   * - clocks
     - clock slew at TT 76.6 ps at 5 registers
     - 78.6 ps at 8 registers of the replay queue's age matrix
   * - lvs
     - 29 shorts
     - 45 shorts, one chain of them joining VDD and VSS through signal nets
   * - routing
     - 312 violations, 97 of them V6 cut spacing
     - 339 violations, 61 shorts among them, none on V6
   * - levels
     - S4 not PASS
     - S9 not PASS

Main figures of S11: 35,850 cells at synthesis (32,318 logic cells), 53,455 placed,
112,394 cells across both levels, wire length 602,223 um (196,238 um on M6),
power 232.4 mW. S12 wrote the top's figures to ``runs/signoff.csv`` (``--record``, with
``bench``, ``size``, ``placement``, ``routing``, ``power``, ``slack``, ``exceptions`` and
``constrained``), with the same slacks as S11.

The slew of the crossings is the top's largest electrical miss: a crossing's
repeater in the gap drives about 200 um of M6 over the partition to the repeater
in the column, with no place for a repeater between.

The partition on R11 (S13, S14)
===============================

S13 is ``signoff run signoff/sf_bank.toml`` on R11 (commit 6855806, six jobs, 28
minutes, 2026-12-21, beside the top's detailed routing): SIGNOFF OPEN, 22 checks
pass and six are open on the pending list, each with the figure below. ``record``
passes. S14 (``--only bench,size,placement,routing,power,slack,exceptions,
constrained,record --record``) wrote R11's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - S9 (R10, five detailed passes)
     - S13 (R11, eleven detailed passes)
   * - routing
     - 3,508 violations read from the database, 917 shorts
     - 1,407 violations, 373 shorts; 1,073 of the router's 1,408 at y 80 to 90 um in
       the columns
   * - lvs
     - 140 shorts
     - 83 shorts, one chain of them joining VDD and VSS through signal nets
   * - drc
     - 237 markers in 6 judged rules
     - 78 markers in 5 judged rules (M4.S.2 40, M4.AUX.3 16, M5.S.2 10,
       V4.S.1-2-3 10, M4.S.1 2), on 64 of the die's 320 windows
   * - electrical
     - 462 pins over 0.32 ns at SS, worst 441 ps; ``scan_in[4]`` unbuffered
     - 430 pins at SS (227 at TT, 297 at FF), worst ``place1762/A`` at 463 ps;
       ``scan_in[4]`` unbuffered
   * - slack
     - setup -109.3 ps (557 endpoints); hold -15.9 ps at FF
     - setup -109.1 ps in func, mbist and capture (551 endpoints in func, by 27.4 ns
       in all, ``u_lookup.push_write_c6`` into ``target_entry_c6``); hold -15.2 ps at
       FF (109 endpoints, ``req_tag`` into ``u_input``'s cycle-3 registers), -12.2 ps
       at TT and -13.0 ps at SS (``scan_in[3]`` into a PLRU register's scan input)
   * - ir
     - 1.13% on VDD, 1.03% on VSS
     - the same: the grid and the cells did not change
   * - clocks
     - pass
     - pass: 49.6 ps of clock slew at TT, 140.5 ps of skew, mean arrival 427.3 ps at
       SS

Main figures of S13: 22,001 cells at synthesis, 27,255 placed, 54.1% of the core,
wire length 349,298 um, 374,024 vias, power 53.1 mW at 1.111 ns, 2,588 MBIST cycles,
2.0 lookups a cycle, 100% of lines and branches covered.

The top on R11 (S15, S16)
=========================

S15 is ``signoff run signoff/sf_top.toml --only`` every check but ``bench``,
``coverage``, ``mutants``, ``goals``, ``record`` and ``drc``, as S11, on T22 with R11's
views, GDS and run (S13), eight jobs, 44 minutes, 2026-12-21, beside the flat timing
X12. It ended SIGNOFF FAIL: 17 checks pass, and ``macros`` fails only because its
pending row had nothing left to hold (the row is removed); six are open.

.. list-table::
   :header-rows: 1

   * - Check
     - S11 (T21 with R10)
     - S15 (T22 with R11)
   * - lock, placement, size, design, structure, grid, equiv, crossings, parasitics,
       corners, power, rtl, gatesim, exceptions, constrained, sdc
     - pass
     - pass
   * - ir
     - pass: 1.35% on VDD, 1.28% on VSS
     - pass: 1.35% on VDD at the payload macro, 1.28% on VSS at ``u_bank3``
   * - macros
     - fail: the placed abstract in the database
     - every item passes: the database's abstract is the routed partition's
   * - electrical
     - 550 pins over 0.32 ns at SS, worst 0.79 ns; 63 inputs unbuffered
     - 141 pins at SS (123 at TT, 117 at FF), worst ``scan_in_47__column_west/A`` at
       0.70 ns; about 100 of them crossing ends, none a scan enable; every input
       buffered
   * - slack
     - setup -34.9 ps (36 endpoints); hold -15.8 ps at FF (55 endpoints), -14.5 ps at
       SS, -13.1 ps at TT
     - setup -80.9 ps in func, mbist and capture (128 endpoints in func, by 4.5 ns in
       all, the request port registers into the replay entries' clock-gate
       enables); hold -7.1 ps at FF at one endpoint (``scan_in[2]`` into
       ``u_bank0``'s scan input), +32.6 ps at SS, +19.3 ps at TT
   * - clocks
     - 78.6 ps of clock slew at TT at 8 age-matrix registers
     - 84.6 ps at 103 registers, the replay entries' gated address registers; the
       age-matrix registers are no longer among them
   * - lvs
     - 45 shorts
     - 69 shorts, one chain of them joining VDD and VSS through signal nets
   * - routing
     - 339 violations
     - 550 violations, 110 shorts, all in the logic column
   * - levels
     - S9 not PASS
     - S13 is OPEN, not PASS

Main figures of S15: 35,850 cells at synthesis (32,318 logic cells), 53,852 placed,
112,394 cells across both levels, wire length 656,887 um (204,579 um on M6), power
232.4 mW, clock skew 82.9 ps and port skew 71.2 ps. S16 wrote the top's figures to
``runs/signoff.csv`` (``--record``, with ``bench``, ``size``, ``placement``,
``routing``, ``power``, ``slack``, ``exceptions`` and ``constrained``).

The crossings' slew fell to a quarter of S11's count of pins, but their worst stays
near S11's: the global route still takes some crossings' M6 run far from the height
at which both their repeaters stand (T22: 49 of 814 crossing nets more than 20 um
away), so that vertical wire of up to 50 um hangs at each end.

The partition on R13's route (S17, S18)
=======================================

S17 is ``signoff run signoff/sf_bank.toml`` on R17, R13 with its ECO (six jobs, 29
minutes), and S18 the same on R19, R13's route without the ECO (eight jobs, 27
minutes). Both end SIGNOFF FAIL with 20 checks passing: ``record`` fails on the wire
length, which ``runs/signoff.csv`` still holds from R11, and S17's ``clocks`` failed
before its row was on the pending list.

.. list-table::
   :header-rows: 1

   * - Check
     - S17 (R17, with the ECO)
     - S18 (R19, the route)
   * - slack
     - setup -101.9 ps (472 endpoints); hold met, +2.0 ps
     - setup -36.0 ps (216 endpoints, by 2.42 ns in all); hold -3.8 ps at FF at 2
       endpoints (``scan_in[6]``)
   * - routing
     - 2,669 violations, 848 shorts
     - 2,553 violations, 779 shorts
   * - lvs
     - 169 shorts
     - 133 shorts
   * - drc
     - 182 markers in 6 judged rules
     - 160 markers in 5 judged rules
   * - electrical
     - 295 pins over 0.32 ns at SS, worst 677 ps
     - 506 pins at SS, worst 676 ps (a scan enable buffer in column 3 driving
       column 2)
   * - clocks
     - 63.8 ps of clock slew at TT at 4 MBIST compare registers
     - 63.7 ps at 3 of them
   * - ir
     - 1.13% on VDD, 0.70% on VSS
     - the same

Main figures of S18: 22,001 cells at synthesis, 54.3% of the core, wire length
364,110 um, power 53.1 mW at 1.111 ns, 2,588 MBIST cycles, 2.0 lookups a cycle.
S19 (``--only bench,size,placement,routing,power,slack,exceptions,constrained,
record --record``) wrote R19's figures to ``runs/signoff.csv``.

The partition on R20's route (S20)
==================================

S20 is ``signoff run signoff/sf_bank.toml`` on R20, the route stage's database through
the final stage (eight jobs, 23 minutes). It ends SIGNOFF FAIL with 20 checks passing.
``drc`` now finds nothing under its pending row (64 of the die's 320 windows) and
fails only because the row is still listed, so the row is removed; ``record`` fails
on the setup slack and the wire length that ``runs/signoff.csv`` holds from R19.

.. list-table::
   :header-rows: 1

   * - Check
     - S18 (R19)
     - S20 (R20)
   * - slack
     - setup -36.0 ps (216 endpoints, by 2.42 ns in all); hold -3.8 ps at FF at 2
       endpoints
     - setup -62.6 ps (239 endpoints, by 3.88 ns in all); hold -4.8 ps at FF and
       -3.3 ps at TT at one endpoint (``scan_in[3]``)
   * - routing
     - 2,553 violations, 779 shorts
     - 173 violations, 134 of them M4 shorts
   * - lvs
     - 133 shorts
     - 7 shorts
   * - drc
     - 160 markers in 5 judged rules
     - none in the judged rules
   * - electrical
     - 506 pins over 0.32 ns at SS, worst 676 ps
     - 202 pins at SS, worst 486 ps (the test enables of ``g_pair[1]``'s slot clock
       gates)
   * - clocks
     - 63.7 ps of clock slew at TT at 3 MBIST compare registers
     - 60.5 ps at one of them
   * - ir
     - 1.13% on VDD, 0.70% on VSS
     - 1.12% and 0.70%

Main figures of S20: 22,001 cells at synthesis, 54.0% of the core, wire length
349,750 um, power 53.1 mW at 1.111 ns, 2,588 MBIST cycles, 2.0 lookups a cycle.

The partition on R21's route (S21, S22)
=======================================

S21 ran the checks that the row-end straps and the new route could move on R21
(``--only lock,placement,grid,ir,routing,lvs,slack,clocks,electrical``, six jobs, 14
minutes, with the pending list of S20). ``ir`` found nothing under its pending row:
0.27% on VDD at ``delaybuf_17_clk``, the cell that set R20's 1.12%, and 0.23% on VSS
at a PLRU macro. The row is removed. S22 is the full run on R21 with ``--record``
(eight jobs, beside the CI dry run C18).

.. list-table::
   :header-rows: 1

   * - Check
     - S20 (R20)
     - S22 (R21)
   * - slack
     - setup -62.6 ps (239 endpoints); hold -4.8 ps at FF at one endpoint
     - setup -52.0 ps (128 endpoints, by 2.04 ns in all); hold met
   * - routing
     - 173 violations, 134 of them M4 shorts
     - 143 violations, 124 of them M4 shorts
   * - lvs
     - 7 shorts
     - 2 shorts
   * - electrical
     - 202 pins over 0.32 ns at SS, worst 486 ps
     - 228 pins at SS, worst 516 ps (the same slot clock gates' test enables)
   * - clocks
     - 60.5 ps of clock slew at TT at one MBIST compare register
     - 66.1 ps at 5 of them
   * - ir
     - 1.12% on VDD, 0.70% on VSS
     - 0.27% and 0.23%, passes

S22 ends SIGNOFF OPEN with 22 checks passing, ``drc`` and ``ir`` among them, and five
open on the pending list: slack, routing, lvs, clocks and electrical. Its figures were
written to ``runs/signoff.csv`` (``--record``): 22,001 cells at synthesis, 54.0% of
the core, wire length 351,970 um, power 53.1 mW at 1.111 ns, setup -52.0 ps, hold
+5.2 ps, 2,588 MBIST cycles, 2.0 lookups a cycle. The run took 24 minutes.

The top on R27's views (S28)
============================

S28 is ``signoff run signoff/sf_top.toml --only`` every check but the function checks,
``gatesim``, ``goals``, ``record`` and ``drc``, on T25 with R27's views, GDS and run
(S27), eight jobs, 28 minutes, 2026-12-24. The function checks of the same RTL passed
in F9 and ``gatesim`` in S29. ``levels`` ran before S27 had written its report, so it
ran again in S30, and is open on S27's OPEN verdict. S28 ended SIGNOFF FAIL: 15 checks
pass, ``clocks`` fails only because its pending row had nothing left to hold (the
row is removed), and ``macros`` fails on T25's database, which holds the partition's
placed abstract (row added, S31). ``crossings`` passes with the run bit's new reason.

.. list-table::
   :header-rows: 1

   * - Check
     - S15 (T22 with R11)
     - S28 (T25 with R27)
   * - lock, placement, size, structure, grid, equiv, crossings, parasitics, corners,
       power, rtl, exceptions, constrained, sdc
     - pass
     - pass
   * - ir
     - pass: 1.35% on VDD, 1.28% on VSS
     - pass: 1.19% on VDD, 1.04% on VSS
   * - macros
     - pass
     - fail: the placed abstract in the database (11 obstruction layers differ)
   * - clocks
     - clock slew at TT 84.6 ps at 103 registers
     - pass
   * - electrical
     - 141 pins at SS, worst 0.70 ns
     - 99 pins at SS (96 at TT, 87 at FF), worst ``scan_in_35__column_west/A`` at 0.74 ns
   * - slack
     - setup -80.9 ps (128 endpoints); hold -7.1 ps at FF at one endpoint
     - setup -23.5 ps (21 endpoints, ``req1_valid`` into ``u_req_port1.port_data``); hold
       -12.1 ps at FF (24 endpoints), -8.1 ps at SS, the inner partitions' responses into
       the arrival registers
   * - lvs
     - 69 shorts
     - 17 shorts, at the route's violations
   * - routing
     - 550 violations, 110 shorts
     - 190 violations, 45 shorts, in one spot of the column

S27 on R27 gave S25's figures in every check, with drc now among the 25 that pass, and
left clocks and electrical open.

Both levels from an empty build folder (S32 to S34)
===================================================

S32 is ``make signoff-bank`` (``signoff run signoff/sf_bank.toml``) on R28, the
partition rebuilt by the commands of ``make signoff``. S33 is ``signoff run
signoff/sf_top.toml --only`` every check but the function checks, gatesim, drc,
levels, goals and record, on T27 with R28's views; S34 runs levels after S32. The
function checks of the top are F11.

.. list-table::
   :header-rows: 1

   * - Check
     - ``sf_bank`` R27 (S27)
     - ``sf_bank`` R28 (S32)
     - ``sf_top`` T25 (S28)
     - ``sf_top`` T27 (S33, S34)
   * - slack
     - pass, +5.8 ps setup at SS, +2.5 ps hold at FF
     - pass, +4.1 ps setup at SS, +3.9 ps hold at FF
     - setup -23.5 ps, hold -12.1 ps at FF
     - setup -22.8 ps (21 endpoints, ``req1_valid`` into ``u_req_port1.port_data``); hold
       -10.7 ps at FF (24 endpoints), -7.0 ps at SS
   * - routing
     - pass
     - fail: 30 violations, 3 shorts, at x 75.4 to 80.7 um, y 49.7 to 55.6 um
     - 190 violations, 45 shorts
     - 215 violations, 59 shorts, at x 492 to 495 um, y 103 to 111 um
   * - lvs
     - pass
     - fail: 2 shorts
     - 17 shorts
     - 17 shorts, at the route's violations
   * - drc
     - pass
     - fail: 2 markers of M4.S.2 at the route's violations
     - not run
     - not run
   * - ir
     - pass: 0.24% and 0.23%
     - pass: 0.24% and 0.23%
     - pass: 1.19% and 1.04%
     - pass: 1.34% and 1.19%
   * - clocks
     - 67.3 ps at TT at five registers
     - 64.3 ps at TT at three registers
     - pass
     - pass
   * - electrical
     - 19 pins at SS, worst 345.5 ps
     - 47 pins at SS, worst 439.8 ps
     - 99 pins at SS, worst 0.74 ns
     - 92 pins at SS (88 at TT, 75 at FF), worst ``s_axi_wdata_17__column_west/A`` at 0.52 ns
   * - macros
     - pass
     - pass
     - fail: the placed abstract
     - pass, so the pending row fails as empty and is removed
   * - levels
     -
     -
     - open on S27
     - open on S32

The partition's routing, drc and lvs failures come from one spot that R28's router
left (31 violations after 21 passes); R27, built from the same RTL and flow, routed
with none. Its pending list gains rows for them.
