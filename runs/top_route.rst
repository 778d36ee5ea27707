========================================
sf_top clock tree and routing, T7 to T15
========================================

Runs T7 to T9 start from the placed databases of T7 to T9 (see the top's placement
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

On the partition's views after its tree (T14, T15)
==================================================

From T14 on, the top's tree and everything after it read views written from the
partition's database after its own tree (K5). They were written in our own
folder, one corner a session with four threads, from a copy of that database
(``build/top_views/tree``). Their arcs carry the partition's insertion, and
the clock pin is a 1.2 fF load (418 fF on the placed view). The partition's
``clock_latency.txt`` gives 424.7 ps at the slow corner and 249.2 ps at the
fast one. Placement stays on the placed views of B10, because with ideal clocks
the tree views read every path out of a partition 425 ps late (T10). The make
variable ``TREE_VIEWS`` names the views for the tree and the later stages.
These runs were made on 2026-12-20 with four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow
   * - T14
     - tree on the T13 placement, repair stopped
     - -234.2
     - not reached
     - not reached
     - not routed
   * - T15
     - tree and repair on the T15 placement
     - -56.4
     - -1,681.8
     - -23.5
     - not routed
   * - T15
     - global route, before repair
     - -77.0
     - -5,149.7
     - -52.0
     - 0
   * - T15
     - repair on the global route
     - setup met under repair's derates
     - not reported
     - stopped after 52 min
     - not routed again

Clock tree
----------

The trunk is the one described above. With the partition's clock pins now small
loads, the tree of T14 and T15 reads at the slow corner with placement
parasitics::

   clock: partition pins 223.8/232.9/231.7/223.3 ps, partition registers 652.6 ps,
          top registers clk 657.7 ps, axi_clk 652.2 ps (slow)

The top's registers are therefore clocked about 650 ps after the port, of which
425 ps is the partition's own insertion copied by delay buffers ahead of the
top's tap. Balance took 302 to 445 s, most of it in the repeated arrival
measurements.

Clock gates. In T14 the enables of the replay entries' clock gates missed by up
to 149 ps::

   518.6 1629.6   clock network delay (propagated)
         1651.3 ^ u_replay_queue.g_entry[30].u_entry.u_clock_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
   -82.0 1569.4   library setup time
        -149.2   slack (VIOLATED)

The gate was clocked about 135 ps ahead of the registers that launch its
enable from the cycle-1 compare. We read this as the tree builder balancing the
gated registers with the free ones, which puts each gate one subtree ahead. The 32
replay entry gates drive 55 or 56 registers each. In T15, gates with at most 64
registers were sized to ICGx5 and drove their registers without a tree of their
own, so that the gate would be clocked with the other registers. The response
buffers' 32 gates, with 112 registers each, kept their trees. This did not
help: the enables still missed by up to 147.5 ps before repair, so that reading
was wrong or incomplete, and we have not traced the gates' clocks further. Repair then met them
by sizing and buffering the compare logic (-55 ps at the global route before
its repair, met after it). The direct drive also clocks an entry's registers
one gate delay after the others, and the worst hold paths at the global route
end in ``u_replay_queue.g_entry[6]`` (-52.0 ps before repair). It should be
taken out again, which needs the tree and everything after it run again.

Constraints
-----------

Two kinds of paths could not be met and were not real ones.

Scan paths outside shift. T14's repair began at -289.6 ps on
``u_bank3/scan_in[9]``, from a lockup latch that opens on the falling edge,
and T15 then showed the scan inputs into ``u_bank1`` and ``u_bank2`` straight
from the ports at -358.1 ps::

   761.7  761.7   clock network delay (propagated)
   444.4 1206.1 v input external delay
   ...
          1753.4 v u_bank2/scan_in[9] (sf_bank)
   218.1 1329.1   clock network delay (propagated)
   101.2 1395.3   library setup time
         -358.1   slack (VIOLATED)

The partition's view counts the wire from each scan input to the head of its
chain, which the partition times at the shift clock only. Outside shift,
``scan_en`` is low and these paths carry nothing that is captured. The
constraints of every mode but shift now leave out the setup of paths that end
at a partition's scan input or start at a lockup latch, with the reason beside
them. Their hold stays checked in every mode and their setup in shift. Paths
from ``scan_in`` ports to the top's own flip-flops and from the partitions to
``scan_out`` are port budgets and stay timed in every mode.

Core reset. The bound on ``rst_n`` into its synchroniser leaves out clock
latency, but its input delay was counted from the registers' mean arrival, so
the bound took the tree's 650 ps on the launch side only (-103.7 ps in T14).
The input delay of ``rst_n`` now counts from the clock's edge. The path has
+589.2 ps after T15's tree.

Repair after the tree
---------------------

Setup repair stopped moving. In T14, as committed (worst endpoint only), it
printed nothing after its 15th iteration for 15 minutes. In T15, with every
violating endpoint taken, it did not pass its first iteration in seven to ten
minutes, with buffering or without, and the stack showed it in
``Search::findRequireds``. With clock reconvergence pessimism removal on, the
5% derates give every register's clock path tags of its own. On the T15 tree,
one timing update took 31 s::

   tag_count 68524  clk_info_count 33228  path_count 10769190   (removal on)
   tag_count 2164   clk_info_count 24     path_count 1180720    (removal off)

With removal off, the derates read up to 60 ps of skew on the common clock path
that is not there (WNS -213.0 ps against -152.7 ps). Repair now runs with no
derate on the clock paths and removal off, and covers the derates on the
branches below the common path with ``clock_derate_margin``. The data paths
keep their derates, and the constraints' derates come back for the report.
``clk`` and ``axi_clk`` share no clock path, so between them repair takes 5% of
both mean arrivals as extra uncertainty (69.2 ps setup, 41.6 ps hold at the
global route).

T15's tree was repaired with a margin of 10 ps and without the extra
uncertainty between the clocks. Setup repair inserted 262 buffers and resized
325 cells, hold repair 9,097 buffers. The report with the constraints' derates
left hold at -23.5 ps from ``u_regs.acc_rdata`` (``clk``) to
``u_axi_slave.s_axi_rdata`` (``axi_clk``) and -5.0 ps from ``u_bank1`` into
the top. Both are what the margin left out, and the margin is now 20 ps with
the extra uncertainty, which the global route's repair uses. The setup left
after the tree is all on port paths: ``u_bank3`` to ``scan_out`` (-56.4 ps),
``scan_in`` to the top's first chain flip-flops (-56.1 ps) and ``scan_mode``
into the run synchroniser (-45.8 ps), on the placement estimate of the
crossings.

Global route
------------

T15's database after the tree routed on M2 to M7, with the partitions blocked
on M1 to M5, without overflow after the router's extra iterations (5 min 30 s)::

   M2              492286        148358           30.14%             0 /  0 /  0
   M3              662666        272758           41.16%             0 /  0 /  0
   M6             1221826        321149           26.28%             0 /  0 /  0
   M7             2237498         17894            0.80%             0 /  0 /  0
   Total          5617395       1006274           17.91%             0 /  0 /  0
   global_route setup_wns -77.0 setup_tns -5149.7 hold_wns -52.0 (ps, setup at slow, hold at fast)

On the routed wires the crossings are faster than the placement estimate, as in
T9, and no port path is among the worst. Setup misses in the column, from the
replay entries' addresses to the crossbar's tag registers (-77.0 ps from
``u_replay_queue.g_entry[6].u_entry.addr[24]_reg``) and into the entries' gate
enables (-55.4 ps). Hold misses into the directly driven entry registers
(-52.0 ps, see Clock gates above).

Repair on the global route's parasitics, with the margins above, met setup for
every endpoint (372 endpoints, 172 buffers, 230 cells resized). Hold repair
found 8,226 endpoints below its margin (-39.6 ps at worst under the repair's
derates). In incremental global routing each hold buffer routes its nets again
before the next one (``GlobalRouter::updateDirtyRoutes`` under
``RepairHold::makeHoldDelay``). The hold repair had printed nothing past its
first line after 52 minutes and was stopped, so the stage saved no database.
Hold repair at the tree placed 9,097 buffers in about three minutes without
routing. The global route stage should repair hold before it starts
incremental routing, or take the hold buffers at the tree with the wider
margin, which we have not tried.

Flow changes after T15
----------------------

The direct drive of the replay gates is taken out of ``flow/sf_top/clock.tcl``
again, and the payload macro is hung on the leaf net of the nearest register
that no gate clocks (with the direct drive the nearest register could have
been a gated one). The tree and the stages after it have not run with the
flow as it now stands. The placement of T15 was made before the constraints
left out the setup of paths into the partitions' scan inputs, which only
removes checks.

The stages after the tree are now ``grt`` (global route and repair, saved as
``grt.odb``), ``route`` (detailed route on M2 to M7 and fill), ``final``
(``flow/scripts/top_final.tcl``: extraction with the platform's rules into
``final.spef``, ``final.odb``, ``final_netlist.v`` without physical cells, the
clock latency, and a drop estimate with M8 and M9 given the extraction rules'
resistance) and ``gds`` (the top's DEF merged by KLayout with the kit's cells,
the kit's SRAM cell layout and the partition's ``final.gds``). Every stage runs
the name check before it saves.

Not reached
-----------

* Detailed route, fill, extraction, the final database and the GDS of the top
  were not run. The global route's hold repair of T15 was stopped unfinished,
  and timing before it was not nearly met.
* ``top_final.tcl`` was run only as a check of the script, on a copy of T15's
  tree database in a scratch folder. Extraction found no wires there, as
  expected, and the script stopped at ``read_spef``. Its later steps, run from
  the same database on placement parasitics, wrote the database, the netlist
  and the clock latency (659.6 ps slow, 384.9 ps fast), and the drop estimate
  ran once the bump sizes were given as integers. It read 3.54% on VDD and
  3.31% on VSS at the slow corner, with the analysis' default activity and its
  own bump array, which is no measure of the 2.0% limit but flags the grid for
  the workload run.
* The partition's routed views and ``final.gds`` were not out, so the GDS rule,
  which needs that file, was not run.
* The bump list and the pin orders were written from T15's tree database as a
  preview (``HANDOFF_STAGE=cts``), not from the final database. The pins and
  the power grid do not change after the floorplan. They give 51 bumps at
  50 um (104 VDD and 100 VSS source points on M9), 126 pins on the north edge
  and 228 on the south edge.
* Hold at the fast corner after the tree was -23.5 ps (T15, margin of 10 ps).
  The margin and the extra uncertainty between ``clk`` and ``axi_clk`` that
  should close it have run only in the unfinished repair at the global route.
* The scan shift check ran on the placed netlists (T13, T15) only.

Tree and global route of the current flow (T16)
===============================================

T16 ran the tree, its repair and the global route from T15's placement with the
flow of commit 3a9f9bf (the replay entries' gates back on the tool's tree, and the
global route's repair followed by a whole second route in place of an incremental
one), on the same tree views, on 2026-12-20 with four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow
   * - tree and repair
     - -125.4
     - -1,059.7
     - -85.7
     - 
   * - global route, before repair
     - -35.8
     - -905.4
     - -95.8
     - 0 (M2 to M7)

Setup repair at the global route ended, and hold repair started on 4,383
endpoints at -81.7 ps and had printed no progress after 30 minutes, when the run
was stopped to leave the machine to the partition's sign-off run. The top has not
been routed in detail, so it has no final database, SPEF, netlist or GDS, and its
sign-off run was not made. Hold repair on global-route parasitics is the top's
open problem: both the incremental (T15) and the whole-route form (T16) take too
long at this many endpoints.

The top on the routed partition's views (T17)
=============================================

T16's hold misses were mostly the partitions' response outputs into the top's
response buffers (-85.7 ps at ``g_bank[1].u_rsp_buffer.arrival_data[56]``). The
tree views of K5 gave ``clk`` to ``rsp_data[56]`` 188 ps at the fast corner, where
the routed partition's fast view (R5, written in a session of its own) gives
284 ps, so T16 repaired hold against a view that was 96 ps short. T17 took the
tree from the R5 views (``build/top_tree_views``) on T15's placement. Its
constraints also time the paths from ``scan_in`` ports and to ``scan_out`` ports
for setup in shift only, as the partitions' scan inputs already were: T16's worst
setup paths were ``u_bank3``'s chains, 800 um from their ``scan_out`` pins on the
west edge, at -125.4 ps in the core clock's period.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow
   * - tree and repair (8,674 hold buffers, RSZ-0064 at the 25 ps target)
     - -12.6
     - -13.8
     - -12.5
     - 
   * - global route, before repair
     - -31.9
     - -809.9
     - -16.4
     - 0 (M2 to M7)
   * - after repair (4,652 hold buffers) and a second global route
     - -15.0
     - -17.4
     - -13.9
     - 0

Hold repair on the global route's parasitics again printed no progress for
35 minutes (4,237 endpoints) and was stopped. It now runs on the placement
estimate after the setup repair, which inserted its 4,652 buffers in a few
minutes, and the second global route reads the result.

Detailed routing took 38 minutes for its first pass at six threads, 20,310
violations, mostly on M2 and M3 in the column (eolKeepOut 6,459 on M2). A run
without a pass limit was stopped early in its second pass, and the route stage
now stops after two passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20310.
   [INFO DRT-0199]   Number of violations = 5764.

The final stage took 6 minutes. On the extracted wires the top reads setup
-35.8 ps (TNS -414.6 ps) and hold -14.3 ps; the worst setup paths run from the
replay queue into ``issue_index`` and the crossbar's tags, and the worst hold
paths are the request inputs into the port registers. The GDS stage first ran
without the kit's cell LEFs, because the list was built in a shell without
``PLATFORM_DIR``; it was made again with the fix. The bump list (51 bumps, 104
VDD and 100 VSS points on M9) and both pin orders were written from the final
database. T17's final stage wrote its database after extraction, which drops the
router's patches; the stage now writes it first. The sign-off run on T17 is S3
(``runs/signoff.rst``).

The top on R8 from its floorplan (T18)
======================================

T18 built the top again from synthesis on the partition's R8 (2026-12-21, 8 threads,
commit 85578fc). Its placement read R8's placed timing views and, from the
floorplan on, R8's routed abstract, so that the database holds the abstract that is
merged into the GDS. Synthesis now keeps each word of an unpacked array under its
own name (32,319 cells against 32,564, with the same 8,276 flip-flops), and the
column came out 85.27 um wide, for a die of 914.274 x 154.440 um. Other changes
since T17: ``tap_tck`` enters through an edge buffer and a channel repeater, as
``axi_clk`` does; the tree repairs its clock nets; hold repair counts the
constraints' 5% derates on both clock paths of a port (40.9 ps at the ``clk``
ports, 46.2 ps at the ``axi_clk`` ports) and takes the partitions' delays 7% early;
and the lockup latches' scan paths keep a bound of one period outside shift.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow, violations
   * - placement
     - -6.6
     - -16.8
     - +7.2
     - 
   * - tree and repair (8,688 hold buffers, RSZ-0064)
     - -47.9
     - -51.7
     - -23.2
     - 
   * - global route, before repair
     - -34.7
     - -751.5
     - -45.2
     - 0
   * - after repair (5,403 hold buffers) and a second global route
     - -3.1
     - -3.1
     - -22.5
     - 0
   * - four detailed passes, extracted
     - -89.9
     - -1,084.0
     - -96.1
     - 66,027, 10,614, 8,656, 321

After the tree the worst setup path ran from ``scan_mode`` through three channel
repeaters into the TAP run bit's synchroniser. ``scan_mode`` is held by case
analysis in every sign-off mode, so the flow's constraints now leave its setup out,
as they do for ``scan_en``.

The grid of the new ``flow/sf_top/pdn.tcl`` (G12 in ``power_grid.rst``) was built
on T18's global-routed database in place of the old one, before detailed routing.
Placement reads only the rails and the M5 straps, which are the same outside the
payload macro. The global route had been made on the old grid, whose M6 gave power
half as many tracks, and the first detailed pass ended with 66,027 violations, most
of them on M5 to M7 (V6 cut spacing 8,553, M6 shorts 9,121). The fourth pass left
321, 97 of them V6 cut spacing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 66027.
   [INFO DRT-0199]   Number of violations = 10614.
   [INFO DRT-0199]   Number of violations = 8656.
   [INFO DRT-0199]   Number of violations = 321.

The passes took 42, 35, 25 and 18 minutes. The timing ECO was not run on T18 before
its sign-off run: the final stage read the routed database directly (a copy of
``route.odb`` as ``eco.odb``). The ECO stage then ran apart on T18's routed
database, with four threads beside the sign-off run. Its repair on the extracted
wires and the incremental global route reached setup +7.6 ps and hold -7.7 ps with
1,834 hold buffers (1,962 cells added or changed, the wires of 3,326 nets
destroyed). Its detailed routing had swept 10% of the die after 18 minutes and was
stopped, so that result has no routed figure. On T17 the stage's repair had taken
setup from -27.2 to +12.0 ps, and its router had swept half the die in 33 minutes
at three threads.

On the extracted wires the worst hold paths are the top's registers into the
inner partitions' inputs (-96.1 ps at ``u_bank1/bist_addr[6]``, -84.8 ps at
``u_bank2``). The delay buffer of ``u_bank1``'s clock (``clock_delay_u_bank1_0``)
stands at x 215.4 um in the gap west of ``u_bank1``, 200 um from both its driver
``clock_west`` and its load ``clock_u_bank1`` at x 417 um, and takes 137 ps at the
fast corner, so ``u_bank1``'s pin is reached at 339.7 ps while the top's registers
are clocked at 377 ps. The tree's net repair, new in T18, had put a repeater
(``wire4494``) ahead of ``u_bank0``'s trunk buffer, so the delay chain that the
balance meant for ``u_bank1`` alone took both partitions and was placed at that
repeater. ``u_bank2``'s chain did the same on the east side. The balance now
follows such repeaters to the trunk buffers. T19 ran the tree stage alone on T18's
placement with that change (4 threads): the two delay buffers of each inner
partition stand beside its trunk buffer, and the partitions' pins are reached at
229.5, 235.2, 234.4 and 228.7 ps at the slow corner on the placement estimate,
against 287.3, 272.7, 271.7 and 285.9 ps in T18. T19 was not taken further. The worst setup path was the
bound of ``s_axi_aresetn``, whose input delay counted from a register's clock pin
(854 ps of ``axi_clk``'s tree); it now counts from the clock's edge like ``rst_n``'s
(+764.1 ps on T18), which leaves the replay queue's clock-gate enables at -36.9 ps
as the worst setup path.

Crossings, hold buffers and the M6 reserve (T20)
================================================

T20 built the top again from its floorplan on R8's views (2026-12-21, 8 threads,
commits 076011f, 42be24b and 10cb431). Three changes against T18:

* Both repeaters of a crossing now stand at the crossing's height, and a crossing
  whose end pin lies more than 10 um from its repeater gets a second repeater beside
  that pin (``flow/sf_top/repeaters.tcl``, ``jog_limit`` in ``setup.tcl``). On T18
  the crossing ``u_bank0_req_txn_id_6`` ran 200 um on M6 and jogged 82 um on M3 in
  the west gap (5.8 kOhm, 73 fF), and its pin saw 0.60 ns of slew at the slow
  corner; the partitions drive their outputs with BUFx2, so the repeater at the pin
  side stays. The floorplan placed 1,465 channel repeaters (946 of them fixed)
  against T18's 1,148 (629), 317 of them second repeaters.
* Hold repair at the tree may add buffers up to 40% of the cells. With the default
  of 20% the tree stage stopped with RSZ-0060 after 9,113 hold buffers.
* M6 and M7 keep 10% of their tracks in reserve in the global route, in place of
  25%. With 25% the first global route of T20 overflowed by one track in 89 M6
  gcells, in two rows beside the grid's strap pairs over ``u_bank1``: the grid of
  G12 is now built at the floorplan, and M6 offers 1.006 million tracks to the
  global route against T18's 1.258 million. The global route and the ECO stage
  both set the reserve.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow, violations
   * - placement
     - -31.3
     - -174.8
     - +7.2
     - 
   * - tree and repair (13,382 hold buffers)
     - -3.1
     - -4.8
     - +15.9
     - 
   * - global route, before repair
     - -51.5
     - -831.5
     - +10.5
     - 0
   * - after repair (29 hold buffers, 44 buffers) and a second global route
     - -11.3
     - -11.3
     - +11.0
     - 0 (M6 30.6%, M7 1.1% used)
   * - first detailed pass
     - 
     - 
     - 
     - 21,281

The placement's worst path runs from the scheduler's ``slot_free`` into the payload
macro's read address, inside the top's own logic. The scan chains came out as 63
chains of 350 to 356 flip-flops (1.71%). After the tree the four partitions' clock
pins were reached at 229.5, 235.2, 234.4 and 228.7 ps at the slow corner, so the
balance that follows the tree's repeaters (T19) held on a full run. The global
route needed 30 extra iterations (25 minutes) to clear its overflow. Pin access
took 11 minutes and the first detailed pass 35 minutes, leaving 21,281 violations
against T18's 66,027. The machine was shut down during the second pass, so T20 has
no routed database, no extraction and no sign-off run.

The top on R10 (T21)
====================

T21 built the top again from synthesis on a new machine (2026-12-21, 7 threads,
the flow of T20, commits 076011f, 42be24b and 10cb431) while the partition R10 was
routed. Its placement read R10's placed views, and, so that the top could be routed
in the same session, its tree and global route read views written from R10's tree
stage (``build/top_tree_views``: the placement's estimate of the partition's wires,
commit 8a3e729) in place of the routed partition's. Its final stage read R10's
routed views. Synthesis, floorplan, placement and chains repeated T20's figures at
seven threads (-31.3 / -174.8 / +7.2 ps; 1,465 channel repeaters; 63 chains of 350
to 356 flip-flops). The top's database holds the partition's placed abstract, whose
obstructions on M1 to M5 cover the same block as the routed one's but stop 0.26 um
short of its south edge and 0.14 um short of its north edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow, violations
   * - placement
     - -31.3
     - -174.8
     - +7.2
     - 
   * - tree and repair (9,176 hold buffers, RSZ-0064)
     - +4.7
     - 0.0
     - -22.6
     - 
   * - global route, before repair
     - -41.9
     - -874.0
     - -35.6
     - 0
   * - after repair (5,187 hold buffers) and a second global route
     - -10.3
     - -10.3
     - +8.3
     - 0 (M6 30.9%, M7 1.1% used)
   * - four detailed passes, extracted, on R10's routed views
     - -34.9
     - -423.0
     - -15.8
     - 21,541, 5,306, 4,487, 371

The tree balanced the top's registers to the partition's arrival in its tree-stage
views, 464.9 ps at the slow corner and 273.6 ps at the fast one (partition pins at
233.3 to 239.8 ps, the partitions' registers at 701.4 ps, the top's ``clk`` and
``axi_clk`` registers at 700.3 and 704.4 ps). R10's routed views put that arrival at
426.0 and 254.7 ps, so on the final database the partitions launch about 19 ps
earlier at the fast corner than the tree assumed, and the worst hold paths run from
``u_bank2`` and ``u_bank1`` into their response buffers' ``arrival_data`` registers
(-15.8 ps). After the tree the worst hold path ran from a ``clk`` register into an
``axi_clk`` register of ``u_axi_slave`` (-22.6 ps), and the repair after the global
route cleared it. The worst setup paths run from the request port registers
(``u_req_port1.port_data[8]``) into the replay entries' clock-gate enables
(-34.9 ps, as in T18).

Pin access took 9 minutes and the passes 36, 36, 11 and 5 minutes. The fourth pass
left 371 violations, all of them in the top's logic column (x 400 to 500 um), 96 of
them end-of-line keep-outs on M2, and none of them V6 cut spacing, where T18 had 97
along the crossings' M6 runs::

   [INFO DRT-0199]   Number of violations = 371.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      0     14      0      6      0      0
   EOL                  0     14      0      8      0      6      0      1      0
   Metal Spacing        3      5      0     28      0      7      0      1      1
   Recheck              0     15      0     14      0      3      0      1      0
   Short                0     31      2     21      0     11      0      0      0
   eolKeepOut           0     96      0     31      0     49      0      3      0

The timing ECO stage was not run on T21: its router sweeps the whole die in its
first pass (T17: half the die in 33 minutes at three threads), which the session
could not hold. The final stage read the routed database directly (a copy of
``route.odb`` as ``eco.odb``), as for T18.

The ECO stage then ran on T21's routed database with R10's routed views
(2026-12-21, 7 threads, beside the CI dry run C9). Extraction read the same slacks
as the final stage (-34.9 / -423.0 / -15.8 ps). Repair on the extracted wires
reached setup +6.5 ps (TNS 0) and hold +14.7 ps with 963 hold buffers, 19 repair
buffers and 97 resized cells (1,077 cells added or changed, the wires of 2,211 nets
destroyed). The first detailed pass swept the die in 32 minutes and left 6,498
violations, where the route stage had left 371; the second pass had reached 30% of
the die, at 5,002, after 10 minutes when it was stopped for the session's end. So
the ECO's result has no routed database, and T21's sign-off (S11) stands on the
database without it.

The top on R10's routed views (T22)
===================================

T22 built the top again from synthesis (2026-12-21, 7 threads, commits 6855806 and
d67e7be) beside the partition's R11, with five changes, each against a miss of
T21's sign-off (S11):

* The partition's abstract, from the floorplan on, is the routed one, with its
  obstructions over the whole height (the views step of 6855806, written from R10's
  routed database). Placement read R10's placed timing views with it; the tree,
  global and detailed route read R10's routed views (``build/top_final_views``),
  where T21 had read its tree-stage views.
* The crossings take their heights in the order of their pins' heights, evenly over
  the core, where T21 spread them in proportion: T21's 112 response data pins of a
  partition, which lie in 11 um of its edge, came to 29 um of M6 over the inner
  partition beside the ports' crossings, and 43 crossings were routed up to 94 um
  away and back, with up to 0.79 ns of slew at their far repeaters.
* Each input on the north and south edges (125: the request data, valids and
  credits, and ``rst_n``) drives the column through a BUFx4 beside its port, with
  the port's net held. A first attempt held the buffers as instances, and the tree
  stage's setup repair stopped on them with RSZ-3009; it was started again from the
  floorplan.
* Repair of slew works to 20% under the Liberty's limit and splits nets of more than
  32 loads (placement: 261 fanout violations, 691 buffers): T21's scan enable nets of
  up to 121 flip-flops ran 184 um of M2 and M3 and read 0.45 ns at sign-off.
* The payload macro's two clock pins (25 fF each in its view) get a leaf buffer of
  their own on the net ahead of their leaf; in T21 they shared a leaf net with eight
  age-matrix registers, whose clock slew read 78.6 ps at TT. The tree was started
  again for this after the first global route had begun.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow, violations
   * - placement
     - -47.7
     - -155.5
     - +14.6
     - 
   * - tree and repair (13,253 hold buffers, RSZ-0064)
     - +2.0
     - 0.0
     - +15.5
     - 
   * - global route, before repair
     - -56.3
     - -2,501.3
     - -3.9
     - 0
   * - after repair (55 hold buffers) and a second global route
     - -30.1
     - -442.7
     - +6.1
     - 0 (M6 32.6%, M7 1.8% used)
   * - four detailed passes, extracted, on R11's routed views
     - -80.9
     - -4,474.7
     - -6.5
     - 22,524, 6,783, 6,226, 561

On R10's routed views the tree put the partition pins at 230.0 to 235.7 ps at the
slow corner, the partitions' registers at 658.5 ps and the top's ``clk`` and
``axi_clk`` registers at 644.2 and 631.4 ps, and hold after the tree's repair was
+15.5 ps where T21's was -22.6 ps. The repair after the global route needed 55 hold
buffers (T21: 5,187). The tree's repair placed 13,253 (T21: 9,176).

Setup lost 50.8 ps between the global route's repair and the extracted wires. The
worst paths run, as in T21, from the request port registers
(``u_req_port1.port_data[25]``, clocked at 692.8 ps) into the replay entries'
clock-gate enables, whose gates take the clock at 504.6 ps: the gate stands at the
head of its branch, 188 ps ahead of the registers that launch its enable.

Pin access took 9 minutes and the passes 36, 42, 14 and 7 minutes. The fourth pass
left 561 violations (T21: 371), all of them in the top's logic column (x 400 to
500 um), 168 of them end-of-line keep-outs on M2::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      0     19      0      6      0      0
   EOL                  0     37      0     14      0      6      0      0      0
   Metal Spacing        2     20      0     57      0      4      0      0      0
   Recheck              0      3      0      8      0      2      0      0      0
   Short                0     63      3     31      0     18      0      2      1
   eolKeepOut           0    168      0     52      0     36      0      9      0

The timing ECO stage was not run on T22, for the session's time; the final stage
read the routed database directly (a copy of ``route.odb`` as ``eco.odb``), with
R11's routed views, GDS and abstract. R11's abstract is the one that T22's
floorplan read.

T23: the floorplan on the shorter partition
===========================================

T23 (commit 647881b, 2026-12-22, four threads) is the top's synthesis and floorplan on
R15's placed views, the first on the partition's current outline (197.532 x 148.500
um). The column, sized from the same 5,127 um2 of cells over the shorter partitions,
comes out 86.18 um wide, and the die 915.192 x 152.820 um (T22: 914.274 x 154.440 um).
The channels took 1,556 repeaters, 1,037 of them fixed in the channels, for 409 nets of
the outer partitions and 109 west-edge ports. T23 was not placed.

The top on R21's views (T24)
============================

T24 built the top again from synthesis on R21's views (commit 63c994d, six threads,
2026-12-23): placement on R21's placed timing views, the tree and the global route on
its routed views, with R21's routed abstract from the floorplan on. The die is
914.274 x 154.440 um, as in T22.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow
   * - placement
     - -44.2
     - -220.8
     - +14.5
     -
   * - tree and repair (13,307 hold buffers)
     - +0.2
     - 0.0
     - +15.6
     -
   * - global route, before repair
     - -73.9
     - -6,286.8
     - +0.4
     - 0
   * - after repair (25 hold buffers) and a second global route
     - -9.7
     - -30.0
     - +2.6
     - 0 (756,620 um)

After its repair the global route reads -9.7 ps, where T22's read -30.1 ps. The first
detailed pass left 23,216 violations (T22: 22,524). T24 was stopped there, in its
second pass, to give the cores to the partition's R23, so it has no routed or
extracted figures, no sign-off run and no flat timing run. T22 stays the top's latest
routed database.

The top with the MBIST run-bit change, beside the partition's route (T25)
========================================================================

T25 builds the top from synthesis at commit 64f0a1a's RTL with the flow of db62b13,
on the views of R27 (the partition rebuilt, with R26's figures). Placement read
R27's placed views at six threads. The tree, its repair, the global route and the
detailed route ran at eight threads on the views that R27 wrote from its tree
database, so that the top routed while the partition did. Extraction and the final
stage read R27's routed views. Synthesis gives 31,964 cells and 5,105 um2 of cells,
so the column is 84.94 um and the die 913.950 x 154.440 um (T24: 914.274 um).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow
   * - placement
     - -28.8
     - -189.1
     - +13.9
     -
   * - tree and repair (8,762 hold buffers, RSZ-0064 at -24.5 ps)
     - -66.4
     - -846.0
     - -20.7
     -
   * - global route, before repair
     - -73.3
     - -1,669.4
     - -60.8
     - 0
   * - after repair (5,133 hold buffers) and a second global route
     - -42.2
     - -493.8
     - +4.0
     - 0 (713,954 um)
   * - 21 detailed passes, extracted on R27's routed views
     - -17.6
     - -188.2
     - -12.1
     - 190 violations

The tree's hold repair stopped short (RSZ-0064, -24.5 ps at
``u_axi_slave.s_axi_rdata[0]_reg/D`` with its margins) and the repair at the global
route placed another 5,133 hold buffers (T24: 25). The hold buffers that the repair
puts at the D pins of the request port registers also lie on the path from
``req1_valid``, which enables all of ``u_req_port1.port_data`` (the AND of valid and
ready drives 19 loads, then three fanout buffers in series with 26, 32 and 32
loads). That path is the worst one from the tree on (-42.2 ps after the global
route's repair, -23.5 ps at sign-off). The replay entries' clock-gate enables, T22's
worst paths (-80.9 ps), read -9.7 ps at worst on the extracted wires.

The router ran 21 passes instead of four: 22,249, 6,378, 5,159, 1,035, 695, 543,
488, 482, 405, 404, 359, 251, 237, 214, 207, 164, 154, 1,115, 483, 284 and 190
violations, in 5,209 s at eight threads beside R27's route. All 190 left lie in one
spot of the column, x 491 to 495 um and y 105 to 112 um, 92 of them end-of-line
keep-outs and 41 shorts. T22 left 561 after four passes, spread over x 400 to 500 um.

On the routed views the hold misses are the inner partitions' responses into the
top's arrival registers (``u_bank2/rsp_data[60]`` into
``g_bank[2].u_rsp_buffer.arrival_data[60]_reg``, -12.1 ps at FF, 24 endpoints). The
tree views put the partition's registers at 429.0 ps at the slow corner and 252.7 ps
at the fast one, the routed views at 412.0 and 251.8 ps. No timing ECO was run on
T25. The database holds R27's placed abstract, whose obstructions start 0.54 um
from the partition's west side where the routed one's start 0.421 um in, so the
sign-off macros check fails on it (S28); commit 762a063 writes the obstructions
over the whole outline, so that every stage gives the same abstract.

The views step wrote the top's abstract, its Liberty models at SS, TT and FF and the
four modes' SDC files from T25's final database, and each SDC read back whole on the
final netlist.

The global route's margin on M6 over u_bank1 (T26)
===================================================

``make signoff`` at commit bf0a579 stopped on two other machines in the top's second
global route, with GRT-0116 (an overflow left after the 30 extra iterations). T26
builds the top again at bf0a579 on this machine, from an empty build folder, by the
commands of ``make signoff`` (the partition at 14 threads, the top's placement at
six, its tree and global route at eight). The stage passed here, and T26 was
stopped in its first detailed pass to take the change below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow
   * - placement
     - -26.2
     - -185.3
     - +14.3
     -
   * - tree and repair
     - -65.5
     - -765.9
     - -18.8
     -
   * - global route, before repair (21 extra iterations)
     - -70.2
     - -3,138.4
     - -24.7
     - 0 (696,990 um)
   * - after repair and a second global route (11 extra iterations)
     - -2.0
     - -2.0
     - -16.3
     - 0 (711,753 um)

T26's placement differs from T25's (-28.8 ps, TNS -189.1 ps), although synthesis gives
the same 31,964 cells and the partition's placement (R28) repeats R27's figures. An
abstract written from R28's placed database in the old form, with the obstructions
0.54 um from the west side as T25's were, gave Liberty models equal byte for byte to
the new ones, and a placement of the top on it gave T26's figures again. The top's
placement therefore differs from one machine to another.

Trial global routes on T26's databases (each reads the database, blocks the
partitions' layers as the stage does, and routes with ``-allow_congestion``):

.. list-table::
   :header-rows: 1

   * - Database
     - M6 reserve
     - Extra iterations
     - Result
   * - tree (``cts.odb``)
     - 10%
     - limit 100
     - 0 overflow after 21, 696,990 um, as the stage with its limit of 30
   * - tree
     - 5%
     - limit 100
     - still overflowing in iteration 30 (stopped there)
   * - tree
     - none
     - limit 100
     - 0 overflow after 4, 690,462 um
   * - repaired (``grt.odb``)
     - 10%
     - 3
     - 3,478 overflow, all horizontal over u_bank1 (x 200 to 420 um), nearly all of it in ten gcell rows that hold 0 or 3 tracks
   * - repaired
     - 10%
     - limit 100
     - 0 overflow after 13
   * - repaired
     - none
     - 3
     - 349 overflow, one crossing (``scan_in_52__west_gap_net``) in a row that holds none
   * - repaired
     - none
     - limit 100
     - 0 overflow after 10

Over the partitions M2 to M5 are blocked, so M6 is the only horizontal layer for
the west side's crossings: u_bank0's pins and the west-edge ports, which all run
over u_bank1 to the column. The global route counts 4 M6 tracks in a gcell row
between the grid's strap pairs and 0 or 1 in a row that a pair crosses, and any
reserve rounds each 4 down to 3: M6's 1,389,261 tracks fall to 1,087,873 at 10%,
and 5% gives the same rows. The routes that remained overflowing each held a
crossing in a row without tracks, or four crossings in a row of three, along the
whole width of u_bank1. Commit b1f1744 keeps no reserve on M6 (M7 keeps 10%) and
lets each global route take up to 100 extra iterations. A route ends at its first
iteration without overflow, so one that converged within 30 gives the same wires
with the higher limit (the first row of the table).

Ranking u_bank0's pins and the west-edge ports together for the crossing heights,
so that the two kinds could not meet at one height, was also tried at placement.
Its trial global route of ten iterations left the same overflow as T26's (1,392
against 1,389, in four rows over u_bank1), so that change was not taken.

The top with no M6 reserve in the global route (T27)
====================================================

T27 builds the top from synthesis at commit b1f1744 (no reserve on M6 in the global
route, up to 100 extra iterations), on R28's placed and tree views, by the commands of
``make signoff`` (placement at six threads, the tree and routes at eight), while the
partition R28 routed beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow
   * - placement
     - -28.8
     - -189.1
     - +13.9
     -
   * - tree and repair
     - -66.4
     - -846.0
     - -20.7
     -
   * - global route, before repair (7 extra iterations)
     - -73.0
     - -1,792.6
     - -29.2
     - 0
   * - after repair and a second global route (9 extra iterations)
     - -45.1
     - -542.8
     - +13.0
     - 0

Placement and tree give T25's figures, not T26's. The top's floorplan repeats exactly
(T27's DEF equals those of two trial floorplans from the same inputs), but its
placement does not: from that floorplan at six threads, one trial placement at the
flow of bf0a579 gave T27's placement exactly (its DEF equal), and another at b1f1744
read -26.8 ps (TNS -281.5 ps). That second placement, taken through the tree (-62.5 ps,
hold -21.5 ps, four threads) and the global route of b1f1744, needed 10 extra
iterations in each route (-37.1 ps and +12.8 ps after repair). With the reserve
removed, the three placements seen (T26's, T27's and this one) all route globally in
4 to 10 extra iterations, where the stage allows 100.
