===========================
sf_top placement, T2 to T15
===========================

The top is placed on the partition's LEF and per-corner Liberty views, with the
four partitions fixed as macros (``u_bank2`` and ``u_bank3`` mirrored). Timing is
at the slow corner in the flow's constraints (functional clocks, test inputs
free), with ideal clocks, 5% OCV, 10% on the payload macro and 35 ps of setup
uncertainty. Hold is at the fast corner. Runs T3 to T9 were made on 2026-12-20,
with four threads, on the partition's placed views of that morning (six scan
chains a partition) and the top's netlist synthesized against them (48 scan
ports).

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Outcome
   * - T2
     - flow as committed
     - -293.0
     - -6,564.7
     - +11.9
     - recorded before
   * - T3
     - T2's flow on the day's views
     - -293.0
     - -6,564.7
     - +11.9
     - repeats T2
   * - T4
     - crossings between repeater pairs, wider column
     - -91.2 before legalization
     - -91.2
     - not reached
     - legalization failed on 47 cells (DPL-0036)
   * - T5
     - T4 with a region for global placement
     - -91.2 before the check
     - -91.2
     - not reached
     - ``check_placement`` failed (DPL-0004)
   * - T6
     - T5 with soft channel blockages and a top flip-flop ahead of every ``u_bank3`` chain
     - +4.1
     - 0.0
     - +7.9
     - goal met, but no supplies on the dont_touch cells
   * - T7
     - T6 with those supplies connected
     - +4.1
     - 0.0
     - +7.9
     - goal met
   * - T8
     - T7 with both ends of every chain at the column's west edge
     - -39.3
     - -113.6
     - +6.2
     - goal met
   * - T9
     - T8 with the crossings' far ends spread over the core's height
     - -7.7
     - -24.1
     - +7.1
     - goal met, the database that the later stages start from

T3, the committed flow
======================

T3 repeats T2 on the day's views and gives the same figures. Its log shows more
than the RSZ-2008 stops that T2 recorded. The first global placement diverged
and went back to an early snapshot with a quarter of the cell area still
overlapping::

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  342 overflow: 0.247 HPWL: 508546524

Legalization then moved cells up to 200 um (``Max displacement: +/- 3703 sites
horizontally``), across ``u_bank1`` into the west gap. The worst paths were
those of T2, with 1,116 endpoints failing before repair::

   u_regs.inject_config[23]_reg/D (SDFHx1_ASAP7_75t_L) 1047.07 1340.11 -293.03 (VIOLATED)
   scan_out[46] (output)                                 631.60  792.84 -161.24 (VIOLATED)
   u_regs.counter[0][27]_reg/D (SDFHx1_ASAP7_75t_L)    1051.81 1189.65 -137.84 (VIOLATED)

Causes and fixes
================

Crossings. Each net that crosses a partition now runs between two repeaters,
one at each end of the crossing, placed at the floorplan by
``flow/sf_top/repeaters.tcl``. For example, a net to ``u_bank0`` gets a repeater
at the column's west edge and one in the gap beside the partition's pins, and a
west-edge port gets one in the west channel, one in the gap and one at the
column's edge. ``u_bank3`` is served in the same way from the east edge. The
crossing wires and the repeaters in the channels are fixed and dont_touch, so
the trial repair inside timing-driven global placement and the rebuffering of
``repair_timing`` work only on the column's own nets. RSZ-2008 no longer
appears, and placement is timing-driven again. The repeaters at the column's
edges are fixed through global placement and may be sized afterwards. As
dont_touch cells they stopped the trial repair (``RSZ-3006 Failed to insert
buffer before loads`` on ``scan_en``), and as movable cells they were pulled over
the partition by their crossings and took their loads along. The SE pins that
the scan swap hangs on the ``scan_en`` port are moved to the net behind the
port's repeaters.

Column size. The column was sized at 54% of the synthesized area, which left
global placement 58% of its free area at a target density of 0.60. It is now
sized for 50% after the scan swap, ties and a 10% repair growth, which gives
85.43 um instead of 75.92 um (die 841.6 by 154.4 um).

Divergence. The wider column alone did not stop the divergence (T4 reverted at
an overflow of 0.188). Neither did a density of 0.70, ``-max_phi_coef 1.02``, nor
the partitions' clock pins and the west-edge clock ports taken off their nets,
each tried on the T4 floorplan. With the partitions and channels around it the
column is a tenth of the core. A region with the column's box, holding every
movable cell, gives it a bin grid of its own, and global placement then
converges (T5, overflow 0.099). The region is removed after the timing-driven
placement so that it does not fence repair's buffers. For the region, global
placement counts 5,188 um2 of the column as fixed and raises the target density
to 0.82 (GPL-0302). We have not found what it counts there (the payload macro,
taps and repeaters make 252 um2). So far the trial global route of T9, with an
overflow of 2, is the check on it.

Channels. Hard blockages over the channels (T5) failed ``check_placement`` on
every fixed repeater, tap and tie inside them (``Placed in rows check failed
(5290)``). The region does their work now, so the blockages are soft again, and
the placement script fails if a movable cell ends outside the column.

Supplies. ``global_connect`` skips dont_touch cells (ODB-0383), which left the
1,148 repeaters and the ties in T6 without supplies. Their hold is lifted around
it since T7, and the placement script fails on any open supply pin.

Scan inputs of ``u_bank3``. In T4 and T5 one endpoint was left after repair,
``u_bank3/scan_in[5]`` at -91.2 ps, a chain that ran from its west-edge port
across four partitions into ``u_bank3``. Every chain into ``u_bank3`` now starts
with a top flip-flop and a lockup latch.

Chain ends. The trial global route of T7 (below) put ``scan_in`` to the first
flip-flop of a chain at -191.8 ps and chain ends to ``scan_out`` at down to
-71 ps, because the chains started and ended anywhere along a serpentine through
the column, up to 85 um from its west edge. These paths are timed in the
functional mode too, where the scan flip-flop's SI setup still applies (26 ps
of slack at placement in T7, read with the functional constraints). Since T8 the
few flip-flops ahead of the partition chains are the westmost ones, and each top
chain walks east along the lower half of its band and back west along the upper
half, so both of its ends lie at the column's west edge.

T8 moves the worst path to the payload macro, from the scheduler
(``u_scheduler.slot_free[14]_reg`` to ``u_replay_queue.u_payload_ram.u_macro``,
-39.3 ps). The chain ends no longer appear among the 20 worst.

Crossing heights. A trial route of T8 with the crossings kept on M6 (see the
record of the top's routing) overflowed M6 by 1,039 over ``u_bank1``, below 40 um
and around 100 um. The repeaters on both sides of a crossing stood at the height
of the pin that they serve, and the partition's 211 pins lie within 55 um. The
repeaters at the column's edge for the partition's outputs were worse, because
at the floorplan their loads were not placed yet and the rows nearest 0 were
taken. Since T9 a crossing starts beside its pin and ends at that pin's height
spread over the core's height, so each crossing takes its own M7 jog.

Trial global route
==================

The placed T7 database routed on M2 to M7 with an overflow of 3 (all on M6) after
10 extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              616951        180551           29.27%             0 /  0 /  0
   M3              767822        282224           36.76%             0 /  0 /  0
   M6             1172701        202522           17.27%             1 /  0 /  3
   global route setup_wns -191.8 setup_tns -2938.2 hold_wns 13.1 (ps, ideal clocks, routed wires)

That route is not a valid one, because the router laid the crossings on M2 and M3
over the partitions. The record of the top's routing gives the cause, the
blockages that now keep them on M6 and M7, and the routes of T8 and T9 with them.
T9 routes with an overflow of 2 (on M4) and a setup WNS of -42.3 ps on the routed
wires, with ideal clocks.

Placement figures on these views are optimistic on paths out of the partitions.
In ideal mode OpenSTA takes the view's clock tree path (428.6 ps) off the
partition's output arcs, although the placed view's arcs do not contain it.
The record of the top's routing gives the timing after the tree.

Scan chains
===========

The chains are stitched after the first global placement by
``top_scan_stitch`` in ``flow/lib/top_scan.tcl``. Each partition chain takes one
top chain, and the top's flip-flops are shared out so that every chain, counted
from port to port, is as long as the counts allow. A chain takes its flip-flops
one clock after the other and gets a DLLx1 lockup latch, on the clock of the
element before it, where it changes clock or enters a partition. It never ends
on a synchroniser's first stage. In T9 the 48 chains hold 335 to 337 flip-flops
(0.60% apart, 16,113 in all) with 26 lockup latches, as traced by
``make -f flow/sf_top/top.mk scan_chains`` into ``reports/scan_chains.txt``.
That script stops when a chain is open or when a chain is longer than 400 or
the lengths are more than 2% apart. It stopped on a copy of the T7 database with
one SI pin opened (``scan_in[28]: 0 scan successors on net _02790_ after 69
elements``) and on a partition description with one chain of 400 (``48, 335 to
401 flip-flops, 19.70% apart``).

The partition's chain lengths come from its own description, which the same
script traces from the partition's stitched database. The database behind the
views used here had already been replaced when these runs were made, so its six
lengths (five of 335 and one of 336) were entered as the partition's stitcher
gives them, not traced. On the partition's next placement (3,547 flip-flops) the
script traced ten chains of 354 and 355.

With ten chains of 354 or 355 a partition, 48 ports cannot hold the block. The
40 partition chains would leave eight chains for the top's 8,069 flip-flops,
1,009 each. The top needs 23 chains of 350 or 351, so 63 ports (40 + 23) keep
every chain under 400, and with the top flip-flop ahead of each ``u_bank3``
chain the lengths run from 350 to 356, 1.7% apart. That comes from the balance
procedure run on these counts, not from a placement.

Not checked
===========

* The partition's views with ten scan chains were not out, so the top was not
  synthesized or placed with 63 scan ports.
* The partition's placed view has an unbuffered ``scan_en`` (2,124 fF) and
  ``clk`` (418 fF) pin. The repeaters that drive them miss their slew and
  capacitance limits (``scan_en_west_gap/Y`` 2,459 fF against 369 fF), and so do
  two of repair's buffers on the inner partitions' ``scan_en``.
* The crossing wires are estimated at the platform's average layer (32 ohm/um).
  At that figure the repeaters at the far ends of 218 crossings in T9 see slews
  of up to 548 ps against 320 ps. Slews on the routed wires were not checked.

On the ten-chain partition (T10 to T12)
=======================================

T10 placed the top with 63 scan ports on the partition's views written after
its clock tree (K4). It read setup -246.0 ps, TNS -2,133.6 ps and hold
-11.9 ps. The partition's arcs in those views hold its own insertion delay
(425.1 ps at the slow corner), while the top's clocks are ideal, so every path
from a partition to the top or to a port reads that much late. The worst
unrepaired paths were the ends of ``u_bank3``'s chains to ``scan_out`` (-349 ps),
which now run straight from the partition to their own ports.

T11 gave the top's clocks the partition's insertion as ideal latency and the
partitions' clock pins none. It read -364.4 ps and hold -437.0 ps, with the
scan inputs into ``u_bank1`` and ``u_bank2`` worst (-418 ps), and was withdrawn.

T12 placed the top on the partition's placed views again, as T9 did, now from
the ten-chain partition with its scan enable buffered (B10), at setup -13.6 ps,
TNS -66.4 ps and hold +6.5 ps, which meets the placement goal of -56 ps. The
worst paths are chain ends to ``scan_out`` at the west edge (``scan_out[60]``,
-13.6 ps), and before repair the request port's line address into the replay
queue's compare (-139.7 ps). The 63 chains hold 350 to 356 flip-flops (1.71%
apart) with 16 lockup latches, as traced from the database into
``build/sf_top/reports/scan_chains.txt``.

.. code-block:: text

   place setup_wns -13.6 setup_tns -66.4 hold_wns 6.5 (ps, setup at slow, hold at fast)
   # 63 chains, 350 to 356 flip-flops (1.71% apart), 22257 flip-flops in all

Legal netlist names (T13, T15)
==============================

The placed netlists of T12 and before could not be read back as Verilog (run
N11 in the record of the netlist checks). The name check that the top's stages
now run before they save a database (``check_names`` in
``flow/sf_top/repeaters.tcl``, also ``make -f flow/sf_top/top.mk check_names
NAMES_DB=...`` on any database) stopped on the T12 database::

   names clash in the netlist: 70 nets with a port's name, 1550 instances with a
   net's or port's name, first: net s_axi_arready is not the port s_axi_arready; ...

There were two causes. A channel repeater and its output net were created with
one name, which Verilog does not allow in one module. A repeater now drives a
net named after it with ``_net`` added, and new names are checked against
instances, nets and ports. The other cause is the 70 output ports (the seven AXI
and TAP outputs of N11 and all 63 ``scan_out`` bits). When a repeater took an
output port off its net, the driver's net kept the port's name, so
``write_verilog`` wrote the port twice, once as that net and once through an
``assign`` from the repeater. The port's name now moves with the port to the
repeater's net. For ``scan_out``, synthesis had put a buffer between each port
and its tie, which the stitcher left behind on a net of the port's name. The
stitcher now removes the whole constant cone that drove a freed scan port.

T13 placed the top with these changes and the constraints of T12. T15 placed it
again after two constraint changes made for the clock tree: ``rst_n`` counted
from the clock's edge, and no setup outside shift on paths that start at a
lockup latch (see the record of the top's routing). The third change, no setup
outside shift on paths into the partitions' scan inputs, came after T15's
placement. Both were made on 2026-12-20 with four threads, on the
partition's placed views of run B10 (``build/top_views``).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Names
   * - T12
     - -13.6
     - -66.4
     - +6.5
     - 70 nets and 1,550 instances clash
   * - T13
     - -15.2
     - -243.5
     - +6.8
     - no clash
   * - T15
     - -15.6
     - -62.1
     - +6.8
     - no clash

T15 keeps TNS and hold at or better than T12, and setup WNS is 2.0 ps worse. The
three worst endpoints of T15 are the payload macro's inputs from
``u_scheduler.slot_free[2]_reg``, whose clock is only hung on the register tree
after the tree is built. No chain end is among the ten worst. Besides the names, the
netlist lost only the 126 ties and buffers of the freed scan ports. We have not
traced how that moved the placement. T13's larger TNS came from the half-cycle paths out of the
lockup latches, whose setup T15's constraints leave to the shift mode.

.. code-block:: text

   place setup_wns -15.6 setup_tns -62.1 hold_wns 6.8 (ps, setup at slow, hold at fast)
   names: 44226 instances, 38613 nets, 611 ports, no clash

The scan shift check now reads the placed netlist, with the partition's placed
netlist that the views came from::

   make -f sim/checks.mk scan-shift LEVEL=sf_top NETLIST=build/sf_top/place.v \
     PARTITION_NETLISTS=<partition place.v of the views>

On T13 and on T15 it passed all 63 chains and the coverage item (``64 passed, 0
failed``), 350 to 356 flip-flops a chain, 22,257 scan flip-flops, 1,086 shift
cycles in 142 s and 154 s.
