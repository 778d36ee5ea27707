=============================
RTL coverage, runs F4 to F6
=============================

The sign-off command's coverage check builds the RTL with line and branch coverage,
runs the testbench's twelve runs on it and asks for 90% of the lines and 90% of the
branches at each level. Both levels were already above the bar before these runs.
What stayed uncovered at the top was in the TAP's controller and in the saturation of
the credit and event counters, and we added checks for the parts that a run can reach.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Command
   * - F4
     - commit 03f64a4
     - ``signoff run signoff/sf_top.toml --only coverage -j 2`` and the same for
       ``signoff/sf_bank.toml``
   * - F5
     - commit c91ff7c (bank write queue words held in the macro columns)
     - as F4, with the extended testbench
   * - F6
     - as F5
     - ``signoff run signoff/sf_top.toml --only lock,design,bench,mutants -j 2`` and
       the same for ``signoff/sf_bank.toml``

The point totals differ between F4 and F5 because the bank's write-queue RTL changed
in between. F5 and F6 ran on files identical to commit c91ff7c. The partition is
counted within the top, so its modules appear in both levels' figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines F4
     - Branches F4
     - Lines F5
     - Branches F5
   * - ``sf_top``
     - 99.356% (1080 of 1087)
     - 95.628% (350 of 366)
     - 99.817% (1092 of 1094)
     - 99.723% (360 of 361)
   * - ``sf_bank``
     - 100% (371 of 371)
     - 100% (119 of 119)
     - 100% (378 of 378)
     - 100% (114 of 114)

What F4 left uncovered
======================

* Every scan of the testbench went from Shift straight to Exit1 and Update, so the
  TAP never entered Pause-DR, Exit2-DR, Pause-IR or Exit2-IR, and never left
  Capture-DR or Capture-IR for Exit1 without shifting (14 branches and 3 lines in
  ``sf_tap``).
* No run returned a credit with none outstanding while the core logic was out of
  reset, so the credit counter never saturated (``sf_rsp_arbiter``, lines 142 and 143).
  The credit noise of the core reset run falls in reset, where the pins are ignored.
* No event counter reached 0xFFFF_FFFF (``sf_regs``, lines 169 and 170).

Checks added
============

The run list is unchanged. Both additions are phases inside existing runs.

* ``+test=mbist +seed=9``: after the first MBIST run and the core reset, with the run
  bit still at 1, the TAP shifts an instruction and an IDCODE read that are each
  interrupted by Pause and resumed through Exit2, and a BYPASS scan that ends in Pause
  and goes to Update through Exit2. An empty IR scan (Capture-IR to Exit1-IR to
  Update-IR) must leave 0101 in the instruction register, which selects BYPASS, and an
  empty MBIST_CTRL scan must write back the captured run bit. TDO must be disabled in
  Pause. These follow IEEE 1149.1 and Timberline-SF Interfaces, section TAP.
* ``+test=hotline-credits +seed=4``: with every credit home and no traffic, both credit
  pins are held high for 12 cycles. Credits are then withheld and 32 lookups are sent
  over the four banks. Each port must send exactly eight responses, as the counter
  saturates at 8 (Timberline-SF Interfaces, section Ordering and collisions). The
  bench's scheduling model checks the response ports in every cycle as well.

Each new check was seen to fail on a broken copy of the RTL, built outside the
repository with the sign-off's Verilator options:

.. list-table::
   :header-rows: 1

   * - Change to the copy
     - Run
     - First report
   * - credit counter without saturation
     - ``hotline-credits``
     - ``port 0 sends nothing where the scheduling rules give txn 62``, then
       ``port 0 sent 4 responses after surplus credits, expected 8``
   * - Capture-IR always goes to Shift-IR
     - ``mbist``
     - ``after an empty IR scan the data register gave 31, expected BYPASS (86)``
   * - Exit2-DR returns to Pause-DR
     - ``mbist``
     - ``TDO not enabled during a shift``, then
       ``IDCODE paused after 13 bits reads 00000001``

The extended bench also passed all twelve runs on the RTL of commit 03f64a4 in that
local build.

What stays uncovered
====================

Only the saturation of the event counters in ``sf_regs`` stays uncovered (line 169,
its branch, and line 170). It is reachable, so it has no exclusion, but a counter
needs 0xFFFF_FFFF events to get there. At four events per cycle, the most that
CE_COUNT, UE_COUNT and PLRU_ERR_COUNT can take, that is over 10^9 cycles, against
about 176,000 cycles for all twelve runs in F6. The counters can only be cleared over
AXI, never preset. No ``[[coverage.exclude]]`` entry was added at either level.

Run time and mutants
====================

The bench check of F6 passed at both levels. The twelve runs at the top took 7.4 s
of simulation wall time together, against the limit of 40 s.

.. list-table::
   :header-rows: 1

   * - Level
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
   * - ``sf_top``, F6
     - 28 (1 set aside)
     - 18
   * - ``sf_bank``, F6
     - 30 (1 proved equivalent)
     - 19

At the top, F3 caught 29 of 30. The restructured write queue changes the draw, and
the two survivors among all modules are the ones that the record of runs F2 and F3
already describes, a ``txn_id`` bit on the hold path of a crossbar register and bit 48 of
port 1's register while it is empty. The control survivors are the reset value of
``word_used`` and a PLRU read enable held high in BIST mode, also described there. In
the partition, F3 and F6 both caught 30 and 19, and the one control survivor is
``valid_q`` held high on an entry macro's chip enable in BIST mode, as before.
