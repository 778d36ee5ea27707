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
