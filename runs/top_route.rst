=======================================
sf_top clock tree and routing, T7 to T9
=======================================

These runs start from the placed databases of T7 to T9 (see the top's placement
record). They were made on 2026-12-20 with four threads, on the partition's
placed views of that morning, before the partition had a clock tree of its own.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow
   * - T7
     - trial global route, ideal clocks
     - -191.8
     - -2,938.2
     - +13.1
     - 3, but crossings on M2 over the partitions
   * - T8
     - trial global route with the partitions blocked on M1 to M5
     - -73.0
     - -3,529.3
     - +14.7
     - 1,042 (1,039 on M6)
   * - T8
     - clock tree and timing repair
     - -194.8
     - -1,353.6
     - 0.0
     - not routed
   * - T9
     - trial global route with the partitions blocked on M1 to M5
     - -42.3
     - -286.9
     - +12.1
     - 2 (on M4)
   * - T9
     - clock tree and timing repair
     - -238.3
     - -1,755.1
     - -0.2
     - not routed
   * - T9
     - trial global route after the tree, clocks propagated
     - -41.2
     - -1,009.3
     - -38.4
     - 318 (314 on M2)

Clock tree
==========

``flow/sf_top/clock.tcl`` builds the trunk from the north-middle pin: a root
buffer, a spine down the column, a split with one trunk west and one east, and
one buffer beside each partition's clock pin (in the gap for ``u_bank0`` and
``u_bank3``). The top's registers hang on a tap below which the tree builder
works, ``axi_clk`` gets its own trunk from the west edge, and delay buffers ahead
of the tap balance the top's registers to the partitions'.

The partition's registers are taken to be clocked at its pin. Its placed view was
written with ideal clocks, so its arcs count from the pin, and its
``max_clock_tree_path`` of 428.6 ps (slow) is the delay of its still unbuffered
clock net, which those arcs do not contain. A first tree, balanced to a guess of
200 ps, started timing repair at -210 ps on paths into the partitions, which is
that offset. Until the partition's ``clock_latency.txt`` exists, the copy of its
views carries one with 0 ps and a comment saying why. The tree of T9, at the
slow corner with placement parasitics::

   clock: partition pins 518.7/507.2/506.5/518.5 ps, partition registers 512.7 ps,
          top registers clk 502.2 ps, axi_clk 497.5 ps (slow)

The partitions' pins arrive late because each is an unbuffered 418 fF load in
the placed view (387 ps in the last buffer to ``u_bank3`` in T8). With the
partitions' own trees in their views, that load will drop.

Timing repair after the tree
============================

The constraints are read again after the tree, so that the port budgets count
from the mean arrival at the registers. In the session that built the tree, and
in a new one that estimated parasitics first, OpenSTA crashed on ``set_load``
at the ports::

   Signal 11 received
    3# sta::Sta::delaysInvalidFromFanin(sta::Vertex*)
    4# sta::Sta::delaysInvalidFromFanin(sta::Port const*)

Repair therefore runs in a session of its own (``top_cts_repair.tcl``), which
reads the constraints before any parasitics are estimated. Repairing every
violating endpoint in full did not finish its first pass in 16 minutes on T8,
so setup repair now works on each endpoint's worst path once
(``-repair_tns 0``) and hold repair follows. On T8 it took setup from -245.2 ps
to -148.5 ps before legalization and put in 1,717 hold buffers. On T9 it took
setup from -288.9 ps to -237.6 ps and put in 1,529 hold buffers, and the 21
paths left failing all end at ``scan_out``. The six worst are the chains that
leave ``u_bank3`` across four partitions, as in this path of T8::

   545.8 ^ u_bank3/clk (sf_bank)
   670.7 v u_bank3/scan_out[1] (sf_bank)
   828.9 v u_bank3_scan_out_1__column_east/A (BUFx12f_ASAP7_75t_SL)
   1024.0 v u_bank3_scan_out_1__west_gap/A (BUFx8_ASAP7_75t_R)

These crossings are estimated at the platform's average layer (32 ohm/um). On
the routed wires of the placed T9 none of them was among the failing paths, and
after the tree they miss by up to 41 ps (below).

In ideal mode OpenSTA takes the view's ``max_clock_tree_path`` off the
partition's output arcs: the same ``scan_out[1]`` arc reads -303.7 ps at
placement, against +124.9 ps with the clocks propagated. The placement figures
of the top are therefore optimistic on paths out of the partitions by up to
428 ps on these views, and the figures after the tree are the ones to go by.

Global route
============

The trial global route of T7 laid the crossings on M2 and M3 over the
partitions (``scan_in_46__west_channel``: 194 um of M2 and 115 um of M3),
52.8 fF and 263 ps for one crossing. The router took no resources away for the
obstructions of the partitions' abstract, whose M1 to M5 cover them whole::

   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal     857050        616914          28.02%

The reduction is the layer adjustment of 25% alone. The routing stages now put
blockages on M1 to M5 over each partition, from the die's bottom edge to its
top edge, because with blockages over the partitions alone the router took the
core margins beside them on M2. The same nets then run on M6 (182 to 192 um)
with M5 in the channels. In T8 that overflowed M6 over ``u_bank1``, where the
crossings stood at the heights of the partition's pins. With their far ends
spread over the core's height (T9), the route of the placed top left an overflow
of 2, on M4 at the south-east corner of ``u_bank1`` (376.8, 1.1 to 2.3 um)::

   M4              511166        105821           20.70%             1 /  0 /  2
   M6             1172701        281193           23.98%             0 /  0 /  0
   global route setup_wns -42.3 setup_tns -286.9 hold_wns 12.1 (ps, ideal clocks, routed wires)

The worst paths on the routed wires end at the payload macro's read address
(``raddr_in[1]``, -42.3 ps), inside the column.

After the tree (T9, ``make -f flow/sf_top/top.mk congestion_cts``) the routed
wires give -41.2 ps of setup with the clocks propagated, on ``scan_out[18]``, so
the chain ends out of ``u_bank3`` that missed by 238 ps on the placement estimate
miss by 41 ps on the routed wires. Next come counters of ``u_regs`` and crossbar registers at
about -20 ps. Hold misses at the fast corner by up to 38.4 ps, first on the AXI
slave's read data registers (``u_axi_slave.s_axi_rdata[14]_reg``, on ``axi_clk``)
and on inputs of ``u_bank2`` (``bist_addr[3]``, -13.3 ps). M2 now overflows by 314
in one row of global-routing cells over ``u_bank0``, 40 to 60 um from the bottom,
where M2 is blocked. We have not traced which nets take it.

Not reached
===========

* Global routing of the database after the tree, timing repair on the global
  route, detailed routing, fill and GDS were not run.
  ``flow/scripts/top_route.tcl`` holds the stage (global route with the
  partition blockages, detailed route on M2 to M7, fill), but it has not run.
* The overflow after the tree (314 on M2 over ``u_bank0``, 2 on M4, 2 on M6),
  the hold misses at the fast corner and the setup misses on the routed wires
  are open.
