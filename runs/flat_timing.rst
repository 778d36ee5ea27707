===============================
Flat timing of sf_top, X1 to X8
===============================

``sf_top`` holds four copies of the hardened ``sf_bank``. The sign-off command times
the top with each partition as its Liberty view and each partition on its own, so no
path is ever timed through both netlists at once, and the clock arrival at the top's
registers is never compared with the arrival at the partitions' registers. Our flat
run does both. It links the top's final netlist with the partition's, reads the top's
SPEF on the top and the partition's SPEF on each of ``u_bank0`` to ``u_bank3``, and
times one mode at one corner in each OpenSTA session.

Running
=======

The targets are in ``flow/flat.mk``. Each session writes ``report.txt``,
``summary.txt`` and ``session.log`` under ``build/flat/MODE_CORNER/``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Does
   * - ``make -f flow/flat.mk flat-timing``
     - every mode (``func``, ``mbist``, ``shift``, ``capture``) at the slow and the
       fast corner on ``build/sf_top/final_netlist.v``, ``build/sf_bank/final_netlist.v``
       and their ``final.spef``, with the table in ``build/flat/summary.txt``
   * - ``make -f flow/flat.mk flat-timing-bad``
     - the four bad inputs below, each of which must fail for its own reason
   * - ``make -f flow/flat.mk flat-timing-dev``
     - every session on the placed top and the partition after its tree, with
       ``FLAT_NO_SPEF=1``, in ``build/flat/dev/``
   * - ``make -f flow/flat.mk flat-dev-inputs``
     - the development netlists and placement-estimated SPEFs, which
       ``FLAT_DEV=1`` hands to ``flat-timing-bad``

Two sessions run at once with one thread each (``FLAT_JOBS``, ``FLAT_THREADS``).
``flat-timing`` refuses ``FLAT_NO_SPEF`` and ``FLAT_DEV``, and passes only when all
eight sessions say ``PASS`` with exit status 0. A session without SPEF says
``NO-SPEF`` at best, with exit status 3, and its report opens with a warning that
wires have no parasitics.

What a session checks
=====================

A session reads the kit's Liberty files of the corner (SS for slow, FF for fast) for
the threshold voltages and macros that the two levels' flow settings name, then
the netlists, the SPEFs and ``constraints/sf_top/MODE.sdc``. The trees are built,
so ``clock_tree_built`` is set and every clock is propagated, and the port budgets
count from the mean arrival as the SDC measures it. The items fail as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Fails when
   * - ``inputs``
     - a netlist, a SPEF or the mode's SDC is missing or unreadable
   * - ``link``
     - ``read_verilog`` or ``link_design -no_black_boxes`` prints any warning or
       error (the linker only warns of a missing module), or one of ``u_bank0`` to
       ``u_bank3`` is not a linked ``sf_bank`` with cells in it
   * - ``drivers``
     - a net has two drivers, which timing would take through a loop and never report
   * - ``spef``
     - a SPEF names another design in its ``*DESIGN`` line, or ``read_spef`` fails
   * - ``annotation LEVEL``
     - fewer than 99% of the level's drivers are fully annotated
       (``report_parasitic_annotation``; drivers without loads are left out)
   * - ``setup``, ``hold``
     - the worst slack is negative. Setup is checked at the slow corner and hold at
       both, as the specification's timing budgets ask
   * - ``clocked_registers``
     - a register's clock pin sees no clock edge, so that its paths go untimed
   * - ``clock_arrival``
     - ``clk`` reaches no register at the top or in one of the partitions
   * - ``error``
     - anything else stops the session

A failed link, netlist or annotation ends the session there. The report then gives
WNS, TNS and violating endpoints per path group, the clock arrival table and the
ten worst paths of each group with the clock paths expanded. The arrival of a
register is its active edge midway between the early and the late latency, which is
the figure that the port budgets use. The table gives the minimum, mean and maximum
at the top's registers and at each partition's, the spread over all of them, and
each partition's mean less the top's.

In a flat netlist ``at_mean_arrival`` sees the partitions' registers too, so the top's
port budgets count from the mean over both levels, where sign-off, with the
partitions as Liberty views, counts from the top's registers alone. Port paths can
therefore read apart from sign-off's by the difference of the two means, which the
arrival table gives.

Only the top's SDC is read. The partitions' port budgets give way to the real paths,
and their own case analysis on the registered MBIST select
(``u_bist.mode_q_reg``) is absent, so their MBIST paths are timed in every mode, not
only in ``mbist``.

Inputs of these runs
====================

Neither final netlist nor SPEF existed during this work. The runs used the placed
top and the partition after its clock tree, copied to ``build/flat/dev/`` without
their tap cells, which have no timing view (``write_verilog -remove_cells`` leaves
them out of the final netlists). For the SPEF path we wrote placement estimates of
the same databases (``tests/cases/flat_timing_estimate_spef.tcl``). These stand in
for the final files to test the check and are no timing result. The flow was
rerunning both levels during the work, so the inputs changed between runs.

.. list-table::
   :header-rows: 1

   * - Input
     - sha256 (first 16)
     - Used in
   * - top placement of 15:20, tap cells removed
     - e2792f7f21cededb
     - X1, X2
   * - top placement of 16:16, tap cells removed
     - 789b1482d046b9be
     - X3
   * - top placement of 16:55, tap cells removed
     - ba7142cedd2eb180
     - X4 to X8
   * - partition after its tree (15:03), tap cells removed
     - 5dfdbe7572ef08bc
     - X1 to X3
   * - partition after its tree (16:51), tap cells removed
     - 6170857f6b212254
     - X4 to X8
   * - placement-estimated SPEF of the 16:16 top, of the partition (15:03)
     - 88fdce078e35d434, a4356ef7f78e875a
     - X3
   * - placement-estimated SPEF of the 16:55 top, of the partition (16:51)
     - a7aa53e1f34309e2, ec787a5f93e019f1
     - X4, X7

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Result
   * - X1
     - 15:20 top, no SPEF, ``func`` slow
     - ``FAIL drivers``, 70 nets with two drivers
   * - X2
     - the same with the port nets renamed in a copy, estimated SPEFs
     - ``FAIL annotation top``, 95.74% of 38,111 drivers; every partition passed
   * - X3
     - 16:16 top, estimated SPEFs, ``func`` slow
     - annotation 100.00% at the top (38,017 drivers) and in each partition (27,042);
       stopped by us in the slack step
   * - X4
     - ``flat-timing-bad FLAT_DEV=1``
     - all four bad inputs failed for their own reasons
   * - X5
     - ``flat-timing-dev``, all eight sessions without SPEF
     - every session linked, read its SDC and timed; all fail on slack
   * - X6
     - ``flat-timing`` with no final files
     - all eight sessions ``FAIL inputs``, the target fails
   * - X7
     - estimated SPEFs, ``func`` fast
     - annotation 100.00% at every level; ran to its end in 1,090 s on one thread;
       ``FAIL hold``, as the untreed top makes certain
   * - X8
     - no SPEF, ``shift`` fast, with the ``clocked_registers`` item
     - ``FAIL clocked_registers``, 18,827 of 22,521 registers without a clock edge

Shorts and names in the top's netlist (X1, X2)
----------------------------------------------

The placement of 15:20 still had the channel repeaters of run N11, which drive each
output port's net while the cell that used to drive the port keeps the port's name.
Linked in OpenSTA, this shorts the two drivers. X1 stopped there::

   FAIL drivers                70 nets with two or more drivers, e.g. _54176_/Y and
                               s_axi_rvalid_west_channel/Y; _54177_/Y and s_axi_arready_west_channel/Y; ...

In a copy where those 70 nets were renamed (X2), with placement estimates of the
15:20 top and of the partition, the partitions' SPEF annotated every driver that has
loads. Their only unannotated drivers, 263 a partition, were the tree's dummy loads
with open outputs, which the check now leaves out. The top's SPEF fell short. Its repeaters are named like the nets they drive, and
OpenSTA reads a SPEF node ``NAME:1`` as pin ``1`` of instance ``NAME`` when such an
instance exists. The 12,585 nodes that it could not find left 1,550 of the top's
drivers partly annotated. Any SPEF of that netlist, extracted or estimated, would
have failed the same way.

The placement of 16:16 names those nets apart (``*_net``), and both faults are gone.

.. list-table::
   :header-rows: 1

   * - Run
     - Top placement
     - Nets with two drivers
     - Top drivers annotated
   * - X1, X2
     - 15:20
     - 70
     - 95.74%
   * - X3
     - 16:16
     - 0
     - 100.00%

Bad inputs (X4)
---------------

.. list-table::
   :header-rows: 1

   * - Case
     - Made by
     - Failed with
   * - partition instance left unlinked
     - ``tests/cases/flat_timing_unlinked.sed`` (``u_bank2`` refers to
       ``sf_bank_unbuilt``)
     - ``FAIL link``, module sf_bank_unbuilt not found for instance u_bank2
   * - second driver on a net
     - ``tests/cases/flat_timing_shorted.sed`` (a tie cell on ``rst_n``)
     - ``FAIL drivers``, flat_timing_short/H and rst_n
   * - partition SPEF of another netlist
     - the top's SPEF given as the partition's
     - ``FAIL spef`` (is for sf_top, not sf_bank) and ``FAIL annotation`` at 0.00%
       in each partition
   * - missing SPEF
     - a partition SPEF that does not exist
     - ``FAIL inputs``

Development sweep (X5)
----------------------

Every mode's SDC read cleanly in the flat netlist, and every session linked, found
no short and timed both levels. The slacks mean nothing yet. The placed top has no
clock tree, so ``clk`` is one net from the port's driving cell to about 8,000 top
registers and the four partition pins, with no wire parasitics::

   mode     corner result   setup_wns   setup_tns  setup  hold_wns    hold_tns   hold annotated clk_spread
   func     slow  FAIL       -4599.1 -15969082.7  15668   -4935.0 -28364309.5  18094         -    1864.1
   func     fast  FAIL             -           -      -   -2268.4 -10621663.1  19263         -     452.5
   mbist    slow  FAIL       -4599.1 -15976684.2  15681   -4935.0 -28380960.5  18107         -    1864.1
   mbist    fast  FAIL             -           -      -   -2268.4 -10628648.9  19276         -     452.5
   shift    slow  FAIL         590.0         0.0      0   -4841.1  -8367084.8   5411         -    1487.1
   shift    fast  FAIL             -           -      -   -2246.9  -3459051.0   5401         -     436.9
   capture  slow  FAIL       -4599.1 -15997946.4  15689   -4935.0 -28398184.6  18115         -    1864.1
   capture  fast  FAIL             -           -      -   -2268.4 -10635659.3  19284         -     452.5

The arrival table of ``func`` at the slow corner shows how the levels compare. Each
partition's tree adds its own 163 ps of spread below its pin::

   clock    level    registers      min     mean      max   spread
   clk      top           8000   2981.6   4511.6   4845.8   1864.1
   clk      u_bank0       3557   4305.4   4373.5   4468.7    163.4
   clk      all          22228   2981.6   4423.2   4845.8   1864.1   partition mean less top mean: u_bank0 -138.1, ...

With the estimated SPEFs (X7) the wires separate the four copies. The top's
untreed ``clk`` net reaches each partition's pin at its own time, and each
partition's tree spreads its registers by 68 ps at the fast corner::

   clock    level    registers      min     mean      max   spread
   clk      top           8000   1886.9   3724.0   4396.5   2509.6
   clk      u_bank0       3557   4400.1   4435.7   4468.1     67.9
   clk      u_bank1       3557   4238.7   4274.3   4306.5     67.8
   clk      u_bank2       3557   4377.1   4412.7   4445.0     67.9
   clk      u_bank3       3557   4537.4   4573.0   4605.5     68.0
   clk      all          22228   1886.9   4172.0   4605.5   2718.6   partition mean less top mean:
                                                                    u_bank0 +711.7, u_bank1 +550.3,
                                                                    u_bank2 +688.7, u_bank3 +849.0

Registers behind clock gates in shift (X8)
-------------------------------------------

In ``shift`` the arrival table of X5 counted 2,625 top registers and 194 in each
partition on ``clk``, against 8,000 and 3,557 in the other modes. ``scan_en`` holds
every clock gate's SE at 1 there, and OpenSTA passes no clock edge through such a
gate, so the registers behind it (the first is
``g_bank[0].u_rsp_buffer.g_entry[0].data[0]_reg``, on ``gated_clk``) were timed by
nothing. The sweep had passed over them. The session now counts them and fails::

   FAIL clocked_registers      registers without a clock edge, untimed: top 5375, u_bank0 3363,
                               u_bank1 3363, u_bank2 3363, u_bank3 3363 of 22521

The other modes give every one of the 22,521 registers a clock edge (X5's counts).
The session now leaves ``scan_en`` free in ``shift`` after reading the SDC, so every
gate passes the clock and each flip-flop's scan and functional inputs are both timed
at the shift period. This is more than the mode asks for, never less. It has not
been run since the change.

Run time
--------

A session spends most of its time updating timing. Reading the SDC takes three full
updates, because ``at_mean_arrival`` measures every register for each clock, and
the first slack query takes one more at each side. Without parasitics a session
took 2.5 to 10 minutes on one thread (``shift`` fastest, slow corners slowest), and
the sweep 29 minutes with two at a time. With the estimated SPEFs, reading the SDC
took 283 s on two threads and the first setup query another 410 s (X3), and a whole
session at the fast corner took 1,090 s on one thread (X7). The top in
these inputs has no clock tree, so ``clk`` is one net of about 8,000 pins, which the
parasitic reduction handles slowly. The final netlists should time faster, but we
have not seen them.

First run on final netlists (X9)
================================

X9 ran ``make flat-timing`` on the top's final netlist and SPEF of T17 with the
partition's final netlist and SPEF of R5, the pair that the top was built on
(2026-12-21, two sessions at a time on one thread each). Every driver was
annotated at both levels, and every mode fails:

.. code-block:: text

   mode     corner result   setup_wns   setup_tns  setup  hold_wns    hold_tns   hold annotated clk_spread
   func     slow  FAIL        -160.4   -230456.7   2292     -46.0     -6085.5    317    100.00     192.2
   func     fast  FAIL             -           -      -     -29.3     -4655.9    344    100.00     122.8
   shift    slow  FAIL        2184.1         0.0      0     -46.0     -5239.1    248    100.00     192.2
   capture  slow  FAIL        -160.4   -230456.7   2292     -46.0     -6087.4    317    100.00     192.2

The setup misses are the partition's own cycle-5 path of R5 in all four copies.
The worst hold paths run from the inner partitions' response registers into the
top's arrival registers (``u_bank2/u_response.rsp_data[26]`` at -29.3 ps, fast
corner), which the top alone read at -4.1 ps at SS through the partition's view.
At the fast corner the partitions' registers are clocked 9.1, 19.8 and 24.4 ps
before the top's mean in ``u_bank0`` to ``u_bank2``, and ``u_bank3``'s 24.7 ps after it:
the top's trunk does not bring the four clock pins to one arrival.

The top on R8 (X10)
===================

X10 ran ``make flat-timing`` on T18 and R8 (commit 85578fc, 2026-12-21, two
sessions at a time), every driver annotated at both levels:

.. code-block:: text

   mode     corner result   setup_wns   setup_tns  setup  hold_wns    hold_tns   hold annotated clk_spread
   func     slow  FAIL         -98.4    -52061.2   1811     -46.8     -1104.6     61    100.00     257.2
   func     fast  FAIL             -           -      -    -119.9    -17796.1    444    100.00     188.5
   shift    slow  FAIL        2624.5         0.0      0     -46.8     -1104.9     62    100.00     257.2
   capture  slow  FAIL         -98.4    -52061.2   1811     -46.8     -1104.9     62    100.00     257.2

The setup misses are R8's own paths into ``word_c6`` in all four copies. At the
fast corner the partitions' registers are clocked 54.5, 125.4, 118.2 and 24.5 ps
after the top's mean in ``u_bank0`` to ``u_bank3``. The inner two are T18's delay
chains, which took both partitions of a side and stood 200 um from their loads
(``top_route.rst``, T18), and the top's own figure at those inputs was -96.1 ps.

The top on R10 (X11)
====================

X11 ran ``make flat-timing`` on T21 and R10 (commits 076011f and a26fb51,
2026-12-21, two sessions at a time, 21 minutes), every driver annotated at both
levels:

.. code-block:: text

   mode     corner result   setup_wns   setup_tns  setup  hold_wns    hold_tns   hold annotated clk_spread
   func     slow  FAIL        -109.1   -110845.3   2258     -54.0     -1968.4    134    100.00     248.9
   func     fast  FAIL             -           -      -     -36.4     -3673.0    324    100.00     185.3
   shift    slow  FAIL        2592.2         0.0      0     -54.0     -1968.4    134    100.00     248.9
   capture  slow  FAIL        -109.1   -110845.3   2258     -54.0     -1968.4    134    100.00     248.9

The setup misses are R10's own paths into ``target_entry_c6`` and ``word_c6`` in
all four copies. At the slow corner the top's registers are clocked at a mean of
721.3 ps, ``u_bank0``'s at 707.1 ps and those of ``u_bank1`` to ``u_bank3`` 84 to
102 ps before the top's mean; at the fast corner ``u_bank0``'s are 48.7 ps after it
and the others 13.8 to 50.6 ps before it. The tree balanced every partition pin to the same
arrival on the placement's estimate (233.3 to 239.8 ps), on views whose insertion
(464.9 ps) the routed partition does not reach (426.0 ps), and the routed trunk
brings ``u_bank0``'s pin later than the others. The top alone read its hold at
-15.8 ps through R10's views.

The top on R10's routed views (X12)
===================================

X12 ran ``make flat-timing`` on T22 and R11 (commits d67e7be and 6855806,
2026-12-21, two sessions at a time, 26 minutes), every driver annotated at both
levels:

.. code-block:: text

   mode     corner result   setup_wns   setup_tns  setup  hold_wns    hold_tns   hold annotated clk_spread
   func     slow  FAIL        -108.8   -113407.5   2325       1.1         0.0      0    100.00     236.9
   func     fast  FAIL             -           -      -     -10.2      -569.6    204    100.00     187.7
   mbist    slow  FAIL        -108.8   -113363.9   2322       1.1         0.0      0    100.00     236.9
   mbist    fast  FAIL             -           -      -     -10.2      -569.6    204    100.00     187.7
   shift    slow  PASS         823.6         0.0      0       1.1         0.0      0    100.00     236.9
   shift    fast  FAIL             -           -      -     -17.2      -790.4    226    100.00     187.7
   capture  slow  FAIL        -108.8   -113407.5   2325       1.1         0.0      0    100.00     236.9
   capture  fast  FAIL             -           -      -     -10.2      -569.6    204    100.00     187.7

The setup misses are R11's own paths, as in X11. Hold at the slow corner is met
(X11: -54.0 ps). At the fast corner the worst hold path lies inside ``u_bank1``,
from a response register through four hold buffers into ``u_input.set_c3[3]``'s
scan input (-10.2 ps), where the partition alone reads -15.2 ps at FF on its
request inputs and -13.0 ps at SS on a scan input; in shift the free scan enable
adds ``scan_en`` into ``u_bank0``'s cycle-5 registers (-17.2 ps). At the slow
corner the top's registers are clocked at a mean of 647.5 ps, ``u_bank0``'s 70.6 ps
after it and those of ``u_bank1`` to ``u_bank3`` 12.4 to 25.8 ps before it (X11:
84 to 102 ps before). The tree balanced the partition pins on R10's routed views
(230.0 to 235.7 ps at SS), and the routed trunk again brings ``u_bank0``'s pin
later than the others.

The top on the partition's tree views (X13)
===========================================

X13 ran ``make flat-timing FLAT_JOBS=6`` on T25 and R27 (commit 762a063,
2026-12-24). Every session annotated all drivers and failed:

.. code-block:: text

   func     slow  FAIL   -10.8   -54.2    8   -44.0   -1195.9   104   100.00   206.5  setup,hold
   func     fast  FAIL       -       -    -   -31.0   -1962.3   181   100.00   150.2  hold
   shift    slow  FAIL  3021.5     0.0    0   -44.0   -1196.6   105   100.00   206.5  hold

The setup misses lie in the top's logic (the replay queue's issue register and its
entries' clock-gate enables, -10.8 ps). Hold misses from ``u_bank2``'s response registers into the top's arrival
registers (-31.0 ps at FF, where T25 reads -12.1 ps). At SS the partitions' registers
are clocked 32.6 ps (``u_bank0``) to 82.9 ps (``u_bank2``) before the top's mean of
645.2 ps (X12: ``u_bank0`` 70.6 ps after it, the others 12 to 26 ps before). T25's
tree balanced the partition pins to the tree views, which put the partition's
registers at 429.0 ps at SS, where the routed partition has 412.0 ps. The flat spread
is wider than that 17 ps, and the cause of the rest was not traced here.

The top and partition from an empty build folder (X14)
======================================================

X14 ran ``make flat-timing FLAT_JOBS=6`` on T27 and R28 (commit 0823bfd). Every session
annotated all drivers and failed:

.. code-block:: text

   func     slow  FAIL   -19.5   -56.7    8   -42.5   -1551.2   125   100.00   214.4  setup,hold
   func     fast  FAIL       -       -    -   -29.5   -2146.6   202   100.00    94.9  hold
   shift    slow  FAIL  3037.4     0.0    0   -42.5   -1552.3   126   100.00   214.4  hold

The setup misses again lie in the top's logic (``u_replay_queue.g_entry[3].u_entry.bank[0]_reg``
into ``u_replay_queue.issue_writes_reg``, -19.5 ps), and the hold misses run from
``u_bank2``'s response registers into the top's arrival registers (-29.5 ps at FF,
where the top's own sign-off on the partition's views reads -10.7 ps). At SS the
partitions' registers are clocked 77.8 ps (``u_bank0``) to 92.7 ps (``u_bank3``)
before the top's mean of 688.8 ps. T27's tree balanced the partition pins to the
tree views (429.0 ps at SS), where the routed R28 has 412.6 ps.

Not checked
===========

* X11 ran on T21, whose tree was built on the partition's tree-stage views, X12 on
  T22, X13 on T25 and X14 on T27, also built on tree-stage views; no top has had its
  timing ECO.
* In ``shift`` the scan enable is left free (see X8), which times the functional
  inputs at the shift period as well. That session has not run since.
* The figures of X5 come from a top without its clock tree and without wire
  parasitics. They show that every mode's SDC reads and times flat, nothing more.
* X5 and X7 ran before the ``clocked_registers`` item existed. X4 ran the current
  checks up to the point where each bad input stops. Only X7 ran a session with
  parasitics to its end, at the fast corner.
