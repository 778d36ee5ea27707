===========================================
sf_bank from placement to route, B5 to B10
===========================================

These runs take the partition past placement. They start from the trial global
route of B3, which overflowed by 4,911 at the feet of the macro columns, and end
at the first routed partition. Slacks are at the slow corner (setup) and the fast
corner (hold) in the functional mode.

Write data in the columns (B5)
==============================

In B3 every column carried 256 write-data nets from the write queues in the band
up to its two macros, beside about 190 nets of the slice's own logic. A count of
the nets with pins both above and below the macro row's lower edge in the B4
database gave 1,024 nets on ``wd_in`` pins and 631 nets driven from the columns,
about 450 a column, where M3 and M5 offer about 400 tracks after the 25%
adjustment. The queue now keeps only set, macro and ``do_write``, and each slice
encodes its own word and holds it in a slot of the entry's index (design review,
row C5; commit c91ff7c). The partition grew from 16,946 to 20,029 cells and from
2,011 to 3,547 flip-flops, and the core from 178.1 to 188.7 um wide at 54%.

Placed as before, with only the macro pins' readers and drivers held in the
columns, the placer gathered the slots and their multiplexers at the foot of each
column, and the trial global route got worse:

.. code-block:: text

   M2   437256   161438   36.92%   8 /  1 / 5451
   M3   571212   249879   43.75%   1 / 11 / 16135
   M4   440373   103598   23.53%   7 /  2 / 669
   M5   418987    82854   19.77%   1 / 10 / 3604
   Total                           17 / 24 / 25859

Of the 25,859, 24,295 lay between the macro row's lower edge (65.6 um) and 90 um.

Columns held in bands (B6)
==========================

The floorplan now holds the cells on each macro data pin, and the slots of each
bit, in eighths of the column's height by bit: the read multiplexers in the lower
two bands, the write side in the upper six, in the bit order of the pins. The
write path is found by a backward walk from the ``wd_in`` pins. The other column
cells are left to the placer, because a whole-column region that overlaps the
bands made global placement diverge (GPL-0307).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
   * - B4 (old queue)
     - -1.3
     - -2.0
     - -1.8
     - 4,911 (B3)
   * - B5
     - -1.4
     - -1.4
     - -2.4
     - 25,859
   * - B6
     - -46.0
     - -749.5
     - -2.2
     - 3,588

B6's overflow (M3 1,974, M5 739, M2 581, M4 294) is mostly vertical (2,723) and
lies between 80 and 90 um, where the read bands end and the write bands begin. Each
slot bit goes down to its forwarding multiplexer, which the placer puts near the
band. The worst unrepaired path is cycle 5, ``u_lookup.forward_same_c5`` to the
``word_c6`` registers of all four slices (-174 ps before repair).

A trial global route of the same B6 database with 10% kept back on the vertical
layers M3 and M5, in place of 25%, overflowed by 246 (M3 132, M4 59, M5 55). The
columns' cells fill about 40% of their rows, so the detailed router needs less room
there for pin access than elsewhere. The partition's flow now keeps 10% back on M3
and M5 and 25% on M2 and M4.

Forwarding multiplexers in the bands too (B7, withdrawn)
========================================================

Holding the forwarding multiplexers beside their slots would bring one bit a
column down instead of four. Global placement diverged with it (GPL-0307), also
with a smaller step (``-max_phi_coef 1.03``), so it was withdrawn and B6 stands.

Read multiplexers at their pins' height (B8 and B9, withdrawn)
===============================================================

In B6 the read multiplexers of bits 73 to 127 stand in the lower two bands
(up to 21 um) while their pins reach 37 um, and the write side starts at 21 um.
A count across the line 21 um above the macros' lower edge in column 1 found
532 nets: 136 slot inputs, 110 ``rd_out`` pins above the line whose readers stand
below it, 65 slot outputs going down to the forwarding multiplexers, and the rest
control.

B8 held each read multiplexer at its pin's height and spread the write side over
the upper 47 um, in eight equal bands. Global placement diverged (GPL-0307); each
read band held about 12 um2 of cells. B9 used two read bands and four write bands.
It converged and placed at setup -1.0 ps, TNS -1.0 ps and hold -1.2 ps, but global
placement ended at a wire length of about 518,000 um, where B6's detailed placement
had about 264,000 um, and its trial global route overflowed by 241,642 (M3 at 94.7%
of its tracks). Both were withdrawn, and B6 is the committed floorplan.

Clock tree (K1 to K4)
=====================

The entry macros' clock pins sit on their top edge, 80 um above the band, and
``fakeram_256x128`` asks for 50 ps of setup and hold on every input. The tree
builder treats the 32 clock gates as macro sinks beside the macros. Trials on the
B5 placement, before repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Macro clocks
     - Setup WNS (ps)
     - Hold WNS (ps), endpoints
     - Arrival, macros and flip-flops (ps, slow)
   * - K1
     - the tree builder's macro tree
     - -94.8
     - -72.2, 591
     - 415 to 500 and 397 to 483
   * - K2
     - nearest leaf net of the register tree
     - -74.9
     - -92.3, 1,498
     - 324 to 448 and 345 to 453
   * - K3
     - two levels above that leaf
     - -141.8
     - -211.2, 1,932
     - 402 to 606 and 351 to 580

A first K2 picked leaf nets behind clock gates, so the macros would have been
clocked only when a slot loaded; its hold repair stopped at 5,592 buffers
(RSZ-0060). The leaf nets lie 80 to 100 um from the macros' pins in K2 and K3.
K1 stays: the macros and gates take the macro tree (``flow/sf_bank/clock.tcl``).
Most of K1's hold misses are the inputs, whose budget starts at the mean clock
arrival with no delay, and the scan inputs.

On B6, the tree with timing repair (K4) ended at setup -1.4 ps (TNS -6.9 ps) and
hold +9.6 ps, after 1,403 resized cells and 3,046 hold buffers (1.4% area). The
registers' mean clock arrival is 425.1 ps at the slow corner and 249.6 ps at the
fast one. The cycle-4 read path started at -170.3 ps after the tree and is what
repair worked on most.

The scan enable (B10, K5)
=========================

The partition's views showed 3,747 fF on ``scan_en``, because the enable is a
constant in every mode and repair leaves constant nets alone. Placement now lifts
the enable's case analysis while ``repair_design`` runs, and the port then drives
nine loads. B10 is B6 with that change (commit 466b629): placed at setup -41.2 ps,
TNS -907.5 ps and hold -2.2 ps, and after the tree and repair (K5) at setup
-2.6 ps, TNS -12.0 ps and hold +9.7 ps, with the registers' mean clock arrival at
424.7 ps (slow) and 249.2 ps (fast).

First route (R1, on K4)
=======================

The first global route of K4 with 25% kept back everywhere ran 50 rounds of
overflow removal for over 45 minutes and was stopped. Trial routes of the K4
database then gave:

.. list-table::
   :header-rows: 1

   * - Kept back on M2, M4 and on M3, M5
     - Overflow
     - In gcells with no capacity
   * - 25% and 10%
     - 1,345 (M4 547, M2 305, M3 301, M5 192)
     - 879
   * - 15% and 5%
     - 599 (M4 470, M2 117, M3 6, M5 6)
     - 587

The gcells with no capacity lie over the macros' pin edges at 90 to 120 um: the
pins sit on M4 at the macro's edge, inside gcells whose M4 tracks the macro
blocks. The router reaches them from the column, so the partition now keeps 5%
back on M3 and M5 and routes on past the overflow. R1 with these settings read
setup -183.5 ps, TNS -66,689.8 ps and hold -8.5 ps on the global route's
parasitics (overflow 779, M4 415, M2 352, M3 4, M5 8). The worst path runs from
``u_lookup.tag_c5`` through the hit logic to ``u_lookup.target_entry_c6``: its
launching register's clock arrives at 505.3 ps and the capturing one's at
406.4 ps, and the tag bits drive 302 ps slews into the four columns. The repair
that followed ran ``repair_design`` for 40 minutes, and the incremental global
route after it stopped with GRT-0232, although the overflow had not changed in
kind. The route stage now repairs timing only and routes the nets again whole.

Global route of K5 (R2, stopped)
================================

The route stage as committed in a5e886c ran on K5. Its global route overflowed
by 864 (M4 530, M2 293, M3 30, M5 11), 822 of it in gcells with no capacity, and read setup -201.9 ps, TNS -76,911.4 ps
and hold -21.6 ps on the global route's parasitics, against -2.6 ps, -12.0 ps and
+9.7 ps on the placement estimate after the tree. Timing repair started at 907
failing endpoints, the worst into the slices' ``word_c6`` registers, and was
stopped after about 10 minutes to free the machine; detailed routing was not
reached.

The gap between the two estimates is the next work on the partition. In R1 the
worst path's launching and capturing registers are clocked about 100 ps apart on
the routed clock nets, and the cycle-5 broadcasts into the four columns (the
lookup's tag, pair and the forwarding selects) carry slews of 200 to 300 ps.

Wire estimate raised from the tree on (K6, R3)
==============================================

R2's worst path lost 231 ps of data delay between the placement estimate and the
global route, with the clocks about where they were. A global route of K5 in a
session of its own (2026-12-20, 8 threads) put the wire capacitance of every net
beside the placement estimate:

.. list-table::
   :header-rows: 1

   * - Nets by estimated wire capacitance
     - Nets
     - Global route against estimate
   * - under 2 fF
     - 21,089
     - 1.25
   * - 2 to 5 fF
     - 3,313
     - 1.16
   * - 5 to 10 fF
     - 1,526
     - 1.18
   * - 10 to 20 fF
     - 1,161
     - 1.12
   * - clock nets
     - 720
     - 1.21
   * - all
     - 27,136
     - 1.17

The layers' share of the routed demand gives about the platform's 32 ohm/um, so
the extra lies in length (detours round the columns and the macros' pin edges)
rather than in the layers. The tree, its repair and the global route's repair now
see the platform's signal figures and M5's clock figures raised by a fifth
(``routed_wire_rc``), and may upsize scan flip-flops. The worst path's launching
register was an ``SDFHx1`` driving 21 fF across the partition at a 280 ps slew,
because every ``SDF*`` cell was kept from repair. Placement keeps the platform's
figures: with the raised ones its timing-driven pass diverged (GPL-0307). Repair
aims 20 ps past zero everywhere.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
   * - B11
     - placement, ideal clocks
     - -4.6
     - -10.1
     - -2.2
   * - K6
     - tree and repair, raised estimate
     - +12.9
     - 0.0
     - +9.1
   * - R3
     - global route of K6
     - -85.6
     - -16,949.1
     - -4.4
   * - R3
     - after repair on the global route (14 slew fixes, 549 cells resized, 33 buffers, 10 hold buffers)
     - +19.9
     - 0.0
     - +6.2
   * - R3
     - second global route
     - -46.9
     - -528.8
     - +3.3

The overflow is unchanged in kind (864, then 903, nearly all in gcells over the
macros' pin edges). The tree placed 3,131 hold buffers, as K5 did (3,046). The
registers' mean clock arrival rose from 424.7 ps to 465.4 ps (slow) and from
249.2 ps to 274.3 ps (fast) with the raised clock figures.

Detailed routing of R3, stopped
===============================

R3 went on to detailed routing from its second global route (2026-12-20, 8
threads). The first pass took 22 minutes and left 31,391 violations, the next two
18,363 and 17,472 at about 20 minutes each, and the run was stopped::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0   3101    267   3174     57   1029     54    213
   eolKeepOut           0   5928      0   3635      0   2396      0    324

The cell density of the global-routed database in 2 x 5 um bins shows the cause.
In every column the write bands were filled to 80 to 130% in the half nearer the
partition's middle (x 160 to 164 um in column 3, 365 slot flip-flops, 373 gates and
138 hold buffers in 4.2 x 60 um), while the other half stayed nearly empty. Each
band's region spanned the column's whole width, and the placer pulled both
sub-banks' slots towards the logic in the band.

In the write bands each sub-bank's slots and their multiplexers were then held in
the half of the column beside their own macro, whose write pins they drive; the
read bands keep the whole width (B12). The same bins after placement:

.. list-table::
   :header-rows: 1

   * - Column 3, y 85 to 145 um
     - x 160 to 164 um
     - x 164 to 168 um
     - x 168 to 172 um
   * - R3 (global route)
     - 60 to 130%
     - 20 to 95%
     - 0 to 40%
   * - B12 (placement)
     - 1 to 101%
     - 17 to 106%
     - 16 to 84%

B12 placed at setup +17.3 ps, TNS 0.0 ps and hold -1.9 ps (ideal clocks).

After the tree (K7) the partition read setup -28.9 ps and TNS -202.4 ps, the
worst paths now being request inputs behind seven hold buffers, and its global
route (R4) overflowed by 14,098 (M3 9,543, M2 2,387) at setup -120.8 ps and hold
-43.7 ps. Demand rose from 573,205 to 649,318: every slot still feeds the
forwarding multiplexers in the band, so the slots held in the far half of a column
add a crossing of the column for each bit. The change was withdrawn, R4 was
stopped in its repair, and the partition goes on from R3's global route.

First routed partition (R5)
===========================

R5 is the route and final stages on R3's global route (commit cec4062,
2026-12-20, 8 threads), with detailed routing stopped after its first pass. An
earlier attempt of the same stage ran two passes (31,391 and 18,363 violations,
47 minutes) and then stopped in fill with DPL-0050, because the fill list held
only RVT cells while the rows also carry LVT and SLVT cells. Fill now takes each
threshold voltage's fillers and decaps (49,593 placed). The first pass took 18
minutes::

   route: 31391 violations after detailed routing
   Short                0   3101    267   3174     57   1029     54    213
   eolKeepOut           0   5928      0   3635      0   2396      0    324

The final stage extracts the routed wires with the platform's rules and writes
the database, SPEF, netlist and clock latency. With the shorts still in the
wires, its slacks are those of an unfinished route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Mean clock arrival, slow / fast (ps)
   * - R3, second global route
     - -46.9
     - -528.8
     - +3.3
     - 465.4 / 274.3 (estimate)
   * - R5, extracted
     - -160.6
     - -57,666.0
     - +5.1
     - 426.3 / 255.0

The worst paths start at ``u_lookup.forward_same_c5`` and end at the slices'
``word_c6`` registers, the cycle-5 broadcast into the columns. The views for the
top (LEF, and Liberty written one corner a session) and the GDS were made from
this database. Detailed routing of the columns is the partition's open problem:
the write bands hold the slots at up to 130% of the area in the half nearer the
middle (R3), and the one structural change tried so far (R4) moved the problem
into the global route.

Where R5 failed
===============

The 31,391 violations of R5's first pass were counted by location from its DRC
report, beside the cell area of its routed database in bins of 10 x 10 um:

.. list-table::
   :header-rows: 1

   * - Region
     - Violations
     - Cell area
   * - band, y 30 to 60 um
     - 11,955
     - a stripe at 40 to 88% below the macro row; y 0 to 30 um nearly empty
   * - columns 0 to 3
     - 5,575, 3,044, 4,391, 3,332
     - 40 to 76% in each column's half nearer the middle, peak at y 80 to 90 um
   * - over the macros' pin edges
     - 811
     - 

Of the 3,661 hold buffers, 1,489 drive a scan input, 1,527 drive logic and 281 a
macro's ``wd_in`` pin. The static drop of S1 (1.10%) comes from two spots only, and
21 of all the VDD nodes are below the 0.4% share: the rows just above the PLRU
macros between x 14 and 17 um, whose rail segment is fed by one strap (at 11.8 um,
the next one falls in the macro's halo) and carries three of the tree's delay
buffers, and the top row of column 3, with a leaf and a delay buffer of the tree.

Lower placement density (B13, B14, withdrawn)
=============================================

B13 placed at a density of 0.45 in place of 0.60, with the flow's constraints
leaving the MBIST select free (commit e7863fd, 2026-12-20, 8 threads). Placement
with ``-routability_driven`` as well stopped with GPL-0307 (divergence) after
inflating cells by 20%, so that option was dropped. The band's logic spread as
intended (largest 10 um bin 59% after placement), and the tree needed 1,886 hold
buffers in place of 3,131:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow
   * - B13
     - placement
     - +19.4
     - 0.0
     - -2.1
     - 
   * - K8
     - tree and repair
     - +2.8
     - 0.0
     - +7.3
     - 
   * - R6
     - global route of K8, before repair
     - -59.5
     - -3,147.8
     - -26.4
     - 19,974 (M3 14,095)
   * - B14, K9, R7
     - B13 with the forwarding gates moved beside their slots, global route
     - -65.4
     - -4,836.4
     - -29.1
     - 23,917 (M3 17,196)

The overflow lay between y 60 and 100 um, at the columns' feet and over the
macros' lower part (14,559 of R6's in gcells with no capacity). A count of the nets
with pins both in a column and below the macro row gave 656 to 684 a column on
B14's placement, against 433 to 459 on R3's global route: at the lower density
the columns kept less of their own logic, and more nets had to leave them. B14
also moved the gates that combine only slot bits and the forwarding selects to the
middle of their slot inputs after global placement (978 gates, script
``flow/sf_bank/forwarding.tcl``), which changed the count little. Both runs were
stopped in the global route's repair, and the density went back to 0.60.

Outline from the routed area (B16, R8)
======================================

R5 ended at 56.3% of the core against the specification's 54%: the cells that the
flow adds after synthesis (taps, the tree, hold and repair buffers) came to 26% of
the synthesized cells, where the outline had allowed 5%. With 26% the outline
rule gives a core of 196.452 um in place of 188.676 um, and each entry column
grows from 13.729 to 15.673 um, 14% more vertical tracks at every column's foot.
B16 is that outline at a placement density of 0.60, with the forwarding gates
moved beside their slots and the MBIST select free in the flow (2026-12-21,
8 threads, the flow of commit 03c6e81).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow, violations
   * - B16
     - placement (52.1% of the core)
     - -35.0
     - -253.0
     - -1.7
     - 
   * - K10
     - tree and repair (3,224 hold buffers)
     - -4.2
     - -8.2
     - +9.3
     - 
   * - R8
     - global route of K10, before repair
     - -90.9
     - -23,194.8
     - -5.7
     - 646 (M2 234, M4 412, none on M3 or M5)
   * - R8
     - after repair, second global route
     - -39.1
     - -2,596.6
     - -9.4
     - 352
   * - R8
     - three detailed passes, extracted
     - -98.7
     - -12,913.9
     - -4.1
     - 22,221, 10,276, 9,822

The nets across each column's foot numbered 445 to 475 after placement, and
the global route found room for them on M3 and M5. Detailed routing took
23 minutes a pass and stopped after its third, as the route stage now does::

   [INFO DRT-0199]   Number of violations = 9822.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0    781     65    866     18    478     11     59
   eolKeepOut           0   1776      0   1292      0   1102      0    174

The final database holds 54.1% of the core (our floorplan check passes all 15
items, SLVT 10.3% of 27,254 cells), and the registers' mean clock arrival is
418.0 ps at the slow corner and 249.6 ps at the fast one. Of the 9,822
violations, 5,880 lie in the columns, most at y 80 to 90 um where the read bands
meet the write bands (353 to 776 a column in that 10 um), 3,865 in the band's
stripe at y 40 to 60 um (60 to 79% of the area in 10 um bins after the global
route, with the band's lower 30 um nearly empty), and 77 over the macros' edges.
Those two places are the partition's next work: the read bands hold the readers
of pins that reach 21 um above them, and the timing-driven placement packs the
band's logic under the macro row.

The band placed again (B17)
===========================

B17 looked for the causes of R8's two congested places in R8's databases and ran
placement, tree and global route three times on the flow of commit 2f1a73b with the
changes below (2026-12-21, 5 threads). None was routed in detail: by the rule for
these runs, detailed routing starts only on a global route with clearly less
overflow than R8's 352 after repair and no worse timing.

Causes
------

*The stripe under the macro row.* In R8's placement log the timing-driven global
placement stopped at its snapshot before a divergence (GPL-0323, back to iteration
263), with the top level's overflow at about 0.45, and legalization packed what
overlapped into the band's upper rows. Trials of plain global placement on R8's
floorplan database showed two effects of the pair regions. Without them the placer
converged (overflow 0.10 at iteration 384). With the columns' foot regions, no
other cell entered the rows between 56.5 and 64.5 um across the whole width, and
without them (a trial that diverged) cells did. After R8's global route those rows
held 0 to 16% of their area, against up to 98% just below them (2 by 20 um bins).
Capping the stripe did not work in this placer: partial, hard and soft placement blockages
made the pair regions diverge (GPL-0304, each region counts the blockage as its
own fixed area), and padding set on single instances is not read by global
placement.

*The columns at 80 to 90 um.* On R8's global route 571 to 594 nets cross each
column at 86 um, against 425 to 473 at its foot. In column 0 they are 116 nets from
above the line to the read bands (93 of them ``rd_out`` pins above the read bands,
whose readers stand below), 109 forwarded bits going down (one OA21 or OR3 gate a
data bit), 86 band nets with loads on both sides, 67 from the read bands to the
write bands, 59 slot outputs and 50 band nets into the write bands. Three read
bands in place of two, which would bring each reader within 5 um of its pin, made
the timing-driven global placement diverge at iteration 160 (GPL-0307), as B8 did,
and were withdrawn. The rest of the crossing is the columns' own traffic.

*The cycle-6 clock gates.* In R8's routed database, on its extracted parasitics,
the path to ``g_pair[0].u_slice.word_c6[32]`` reaches its gate from a leaf of the
root's tree, while the registers' tree carries sixteen delay buffers. Paths into ``word_c6`` held
R8's worst setup slack (-98.7 ps), and paths out of it had 29.6 ps to spare.

Changes
-------

* Placement: after the timing-driven pass and the removal of the regions, the
  placement is legalized, every cell of a pair region or above the band is held,
  the columns are blocked, and the band is placed once more from there at a
  density of 0.50. In a trial on R8's floorplan this converged, and no 10 um bin
  of the band passed 51%.
* Tree: one BUFx2 ahead of each slice's cycle-6 clock gate. On the placement
  parasitics of the second attempt the ``word_c6`` registers arrived 34 ps after
  the mean at the slow corner on average, against 21 ps in R8's tree database
  (the ``word_c5`` registers 16 and 13 ps). Whether this clears the clocks check
  is not known: sign-off was not run.

* Tree: a clock gate whose clock pin the tree builder left without a net is joined
  to the clock net of the nearest gate. In both of the first two attempts the tree
  builder left ``g_pair[1].u_slice.g_queue[1].g_slot[1].u_gate.u_icg/CLK`` open
  (reproduced in a separate session of the stock tree command on the second
  attempt's placement), so that 128 slot flip-flops had no clock and their paths
  are missing from those attempts' figures. R8's tree has no open pin.
* Tree, third attempt only: three BUFx2 ahead of each of the 16 slot gates.

Results
-------

The first attempt placed the band again timing-driven. Its repair buffered nets
into the blocked columns, so that each branch climbed a column on its own: the
nets across column 3 at 84 um rose from 592 to 673 after placement, the tree
needed 4,451 hold buffers (1,416 in column 3), and the global route overflowed
vertically in column 3 between 80 and 90 um (79 after repair). The second attempt
placed the band again without timing: the nets across the columns went back to
R8's (550 to 591 at 84 um after placement).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow
   * - R8
     - placement, tree, global route before and after repair
     - -35.0, -4.2, -90.9, -39.1
     - -253.0, -8.2, -23,194.8, -2,596.6
     - -1.7, +9.3, -5.7, -9.4
     - 646 (M2 234, M4 412), 352 (M4)
   * - B17, first attempt
     - the same
     - +2.6, +10.5, -132.2, -66.1
     - 0.0, 0.0, -14,201.5, -5,344.8
     - -2.2, +9.7, -16.3, -7.8
     - 443 (M2 117, M3 44, M4 236, M5 46), 448 (M2 119, M3 64, M4 236, M5 29)
   * - B17, second attempt
     - the same
     - +2.5, +6.8, -55.2, -56.7
     - 0.0, 0.0, -3,953.8, -1,902.4
     - -2.0, +9.5, -37.9, -3.7
     - 352 (M2 116, M4 235, M5 1), 412 (M2 174, M4 238)
   * - B17, third attempt
     - the second attempt's placement, tree, global route
     - +2.5, +4.5, -72.8, -60.3
     - 0.0, 0.0, -4,984.1, -1,801.9
     - -2.0, +6.5, -9.9, +1.7
     - 473 (M2 117, M4 356), 475 (M2 58, M4 417)

In the second attempt the band's 10 um bins held at most 52% of their area after
placement and 62% after the global route (R8: 60 to 79% in the stripe), with the
lower 30 um still nearly empty. All of its overflow lies in gcells over the macros
that have no horizontal capacity: after repair it comes from 7 nets that cross a
macro row sideways (two of them delay nets of the tree), where R8's came from 6.
The worst path after repair runs from ``u_lookup.push_write_c6`` to
``u_lookup.target_entry_c6``. The tree needed 3,934 hold buffers: 695, 905, 994 and
239 in columns 0 to 3 and 1,101 in the band. Most of them sit on the write data of
the macros, whose clocks arrived 20 to 84 ps after their slots' at the fast corner
(-1 ps at ``g_pair[1]``'s second macro).

The third attempt kept the second's placement and added the slot gates' delay. Its
tree needed 3,050 hold buffers: 418, 621, 439 and 379 in columns 0 to 3 (1,857,
against 2,833 in the second attempt) and 1,193 in the band, but the slots' scan
inputs took 1,581 in place of 852. The mean arrival at the registers moved from
483.1 to 516.1 ps at the slow corner, and on placement parasitics the registers
of ``u_input``, ``u_response``, ``u_bist`` and the ``word_c6`` registers lay within
38 ps of it (R8's tree database, on the same estimate: 71 ps). Its overflow is
again only in gcells over the macros without horizontal capacity, from 8 nets
(two of them delay nets of the tree), and its worst path after repair runs from
``g_queue[0].u_wq.head`` to a slice's ``word_c5``. The band's 10 um bins held at
most 61% after the global route.

None of the three attempts has clearly less overflow than R8 after repair, and
each has a worse setup WNS there (-66.1, -56.7 and -60.3 ps against -39.1). The
second and third have less TNS and better hold than R8, the first more TNS. So
none was routed in detail, and R8 remains the routed
database. What is left to do: the few nets that the global route takes sideways
over the macro row (all of the overflow in the last two attempts), the band's
worst paths into ``word_c5`` and ``target_entry_c6``, the columns' crossing at
their read and write bands, and a detailed route to show what the lower band
density is worth.

The flow keeps none of these changes, so R8 stays the partition that its committed
files build. The open clock pin is a hazard of the tree builder that R8's tree does
not show; the next partition run must check every clock gate's pin after the tree.


Row-end straps, cycle-6 gate buffers and six passes (R9)
========================================================

R9 took R8's placement (the same netlist and placed database, -35.0 / -253.0 /
-1.7 ps) through the tree, the global route and detailed routing with three changes
(2026-12-21, 7 threads, beside T20): the row-end M5 pairs of G4 (11 pairs, see
``power_grid.rst``), one BUFx2 ahead of each slice's cycle-6 clock gate with the
check for clock gates left open (32 gates, none open), and a route stage of six
passes. Our floorplan check passed all 15 items on its placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow, violations
   * - tree and repair (3,281 hold buffers)
     - -6.6
     - -20.6
     - +9.2
     - 
   * - global route, before repair
     - -107.9
     - -27,646
     - -3.5
     - 649 (M2 234, M4 413, M5 2)
   * - after repair and a second global route
     - -30.9
     - -983.7
     - +1.4
     - 672 (M2 293, M4 355, M5 24)
   * - detailed passes 1 to 3
     - 
     - 
     - 
     - 27,126, 13,447, 13,067

After repair R9's timing was better than R8's (-39.1 / -2,596.6 / -9.4 ps), but its
overflow was higher: every overflowing gcell lies over a macro, with no capacity on
the layer, from 11 nets that cross a macro row sideways against R8's 6. The pairs
take M5 from the global route (535,823 tracks against 551,638), and its detailed
passes left a third more violations than R8's at each of the first three (22,221,
10,276 and 9,822). The passes took 45 to 55 minutes each beside the top's run. The
machine was shut down during the fourth pass, so R9 has no routed database. Its
commit (c2b3e59) stays off the main line; the row-end pairs wait for a routing
result that pays for their M5 tracks, and the gate buffers and the open-gate check
went on into R10.

Five detailed passes (R10)
==========================

R10 built the partition again from synthesis on a new machine (2026-12-21, 8
threads, commit a26fb51), with R8's flow and three changes: the route
stage runs five detailed passes in place of three, one BUFx2 stands ahead of each
slice's cycle-6 clock gate, and the tree stage checks every clock gate's pin (32
gates, none left open). Synthesis and placement repeated R8's figures exactly
(20,029 cells; -35.0 / -253.0 / -1.7 ps), and the tree repeated R9's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow, violations
   * - placement
     - -35.0
     - -253.0
     - -1.7
     - 
   * - tree and repair (3,281 hold buffers)
     - -6.6
     - -20.6
     - +9.2
     - 
   * - global route, before repair
     - -130.0
     - -33,763.8
     - -15.3
     - 417 (M2 59, M4 350, M5 8)
   * - after repair and a second global route
     - -79.3
     - -14,034.0
     - -4.3
     - 293 (all M4)
   * - five detailed passes, extracted
     - -109.3
     - -27,731.5
     - -10.4
     - 22,601, 10,123, 9,845, 4,686, 3,536

The first three passes repeated R8's course (22,221, 10,276 and 9,822). The fourth,
the first to raise the cost at each violation's place, more than halved the count,
and the fifth left 3,536, 64% fewer than R8. Pin access took 4 minutes and the
passes 20, 28, 20, 21 and 14 minutes, beside the top's detailed routing. By place,
from the router's report: 3,023 in the columns between each pair's macros (2,225 of
them at y 80 to 90 um, where the read bands meet the write bands), 465 in the band's
stripe at y 40 to 65 um (R8: 3,865) and 47 over the macros' edges. By kind, 2,156
end-of-line keep-outs and spacing, 1,060 shorts and 302 cut spacing on V3 and V4::

   [INFO DRT-0199]   Number of violations = 3536.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    218      0     84      0
   EOL                  0     96      0    136      0     78      0     21
   Metal Spacing       47     68      0    202      0     57      0     22
   Short                0    328     29    407      6    249      7     34
   eolKeepOut           0    375      0    455      0    503      0     96

The repair after the global route left more setup to the router than R8's did
(-79.3 against -39.1 ps), with the same tree as R9, whose repair reached -30.9 ps:
the repair's result moves with the routing resource that the grid leaves, and the
worst path after it runs from ``u_lookup.push_write_c6`` to
``u_lookup.target_entry_c6``, as in the second attempt of B17. On the extracted
wires the registers' mean clock arrival is 426.0 ps at the slow corner and 254.7 ps
at the fast one (R8: 418.0 and 249.6). Our floorplan check passes all 15 items on
the final database: 54.1% of the core, 2,918 of 27,255 cells SLVT (10.7%), 10
chains of 354 and 355 flip-flops. R10 replaces R8 as the partition: its routing
has a third of R8's violations, at a worse setup TNS.

A trial continuation of R10's detailed routing (R10E) ran the router again on R10's
routed database, with the fill taken out, for three more passes (2026-12-21, four
and then six threads). Both attempts stopped in their first pass, 16 minutes in,
with DRT-1231 at ``g_pair[2].u_slice.slot_codeword[221]_reg/D``, a pin without an
access point on a net that the route stage had left. The second attempt was to
destroy that net's wires and start again, but read the pin's name from the session's
log file, where the router does not write that message, so it found nothing to
destroy and was stopped. Its script is not part of the flow, and R10 has no
continuation.

Eleven detailed passes (R11)
============================

R11 is R10's global route taken through a route stage of eleven detailed passes in
place of five (commit 6855806, 2026-12-21, 8 threads, beside the top's T22). The
route stage's inputs but its script were R10's, so the first five passes repeated
R10's counts exactly, and the passes from the sixth on went on lowering the count:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1 to 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Violations
     - 22,601, 10,123, 9,845, 4,686, 3,536
     - 3,072
     - 2,601
     - 2,435
     - 2,221
     - 2,174
     - 1,408
   * - Minutes
     - 20, 24, 20, 19, 12
     - 11
     - 9
     - 10
     - 11
     - 12
     - 13

The stage took 2 hours 41 minutes with 4 minutes of pin access, and its peak memory
was 16.9 GB. The last pass, which rips up more around each violation than the ones
before it, took off a third of what was left. By place, from the router's report:
1,073 of the 1,408 lie at y 80 to 90 um, where the read bands meet the write bands
in the columns (R10: 2,225), 254 at y 90 to 140 um, and 81 below 70 um, 77 of them
in the band's stripe at y 40 to 60 um (R10: 465). By x, 453 lie in the first column,
121, 285 and 511 in the others. By kind, 547 end-of-line keep-outs, 447 shorts,
163 spacing, 136 end-of-line and 115 cut spacing on V3 and V4::

   [INFO DRT-0199]   Number of violations = 1408.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     87      0     28      0
   EOL                  0     37      0     58      0     30      0     11
   Metal Spacing       22     31      0     77      0     20      0     13
   Short                0    134      6    168      8    120      1     10
   eolKeepOut           0    144      0    186      0    181      0     36

Extracted, R11 reads setup -109.0 ps (TNS -27,358.1 ps) and hold -10.3 ps, against
R10's -109.3 ps, -27,731.5 ps and -10.4 ps: the route's extra passes move the
timing little. The registers' mean clock arrival is 427.3 ps at the slow corner and
255.9 ps at the fast one. Our floorplan check passes all 15 items on the final
database (54.1% of the core, 2,918 of 27,255 cells SLVT, 10.7%).

The abstract that the views step writes now runs each layer's obstruction over the
partition's whole height (0 to 150.120 um). The writer's own obstruction ends at
the outermost shape, which moved from 0.517 um placed to 0.256 um routed, and the
top's floorplan reads the abstract before the partition's last route exists. R11's
abstract is byte for byte the one that R10's routed database gives with this step,
so the top T22, floorplanned on R10's, holds the abstract of R11's layout.

The setup miss is a skew between two branches of the tree. On S9's worst path the
launching register ``u_lookup.push_write_c6`` is clocked at 487.2 ps through the
register tree's sixteen delay buffers, and the capturing ``target_entry_c6`` at
374.9 ps through ``u_lookup.u_gate_c6``, which the tree builder reaches from its
macro tree: 112.3 ps early, against 109.3 ps of miss. The slices' cycle-6 gates
already have a buffer ahead of them (R10); the lookup's own cycle-6 gate has none.
A session of its own on R11's final database and SPEF (OpenROAD, both corners, the
functional constraints) traced the gate's 88 registers (``target_entry_c6``,
``set_c6``, ``core_id_c6``, ``txn_id_c6``, ``status_c6``, ``word_c6_sel``, ``hit_c6``,
``sub_c6``, ``victim_valid_c6``) and read the slack that a later clock there would
spend: the worst path out of them has 124.9 ps at SS (into ``g_pair[1]``'s
``word_c5``), the worst hold into them 16.1 ps at FF (``hit_c6``'s scan input) and
35.4 ps into ``target_entry_c6``. It read -109.05 ps into ``target_entry_c6[41]``,
as sign-off did. A delay of about 100 ps ahead of that gate would bring setup into
``target_entry_c6`` near zero, leave about 25 ps on the paths out, and need hold
repair on the paths into the gate's registers; it has not been built.

R12 to R15: spread bands, a fanout cap and the core's shape
===========================================================

These runs start from synthesis on a new machine (2026-12-22, 8 threads); the machine
that had run R11 was replaced, and nothing of its build was kept.

R12: column cells spread over their bands
-----------------------------------------

R11 left 1,073 of its 1,408 routing violations at y 80 to 90 um, where each column's
read bands meet its write bands. Its placed columns packed each band's cells against
the band's edges: 2 um slices there held 65 to 88% cell area, against 26 to 50% over a
whole band. R12 (commit 9f4bf32) spreads, after global placement, the cells of each
column and band over the band's height, keeping their order in y and their x: 5,204
cells moved, the largest move 8.74 um, and the densest 2 um slice of a column holds
60%. The same commit put two BUFx2 ahead of the lookup's cycle-6 gate (its registers
then within 0.2 ps of ``push_write_c6``) and a buffer at each scan input.

Placed, R12 read setup -43.6 ps (TNS -186.1 ps) and hold -1.6 ps, and after the tree
-111.1 ps (TNS -38,143 ps). The tree stage's worst path runs from
``g_pair[1].u_slice.read_sub_c4_reg`` through one BUFx10 that drives the column's 128
read multiplexers (300 ps of slew at its far loads, 96 ps of wire) into ``word_c5``;
the spread made that net longer (R11: +0.9 ps on the same path, 188 ps of slew). The
run was repeated from synthesis on this machine and gave the same figures at both
stages; it was not routed.

.. code-block:: text

   place1643/Y (BUFx10_ASAP7_75t_L)   fanout 128   cap 102.2 fF   slew 145.9 ps
   _22201_/A1 (AOI21x1_ASAP7_75t_R)   slew 300.2 ps   wire 96.0 ps
   slack -111.1 ps (VIOLATED)

R13: a fanout cap for repair
----------------------------

R13 (commit 7c1903f) caps the fanout that repair leaves on a net at 32, as the top
does. Set before global placement, the cap made the timing-driven pass diverge
(GPL-0307), so it is set for repair alone. Placed, R13 reads -18.6 ps (TNS -87.8 ps);
after the tree -24.6 ps (TNS -33.1 ps) and hold +9.4 ps; after the global route and
its repair -42.3 ps (TNS -4,123.3 ps) and hold -11.9 ps, with 353 overflow (M4 235
and M2 117 in gcells over the macros, whose capacity there is 0, M5 1), against R11's
-79.3 ps, -14,034 ps, -4.3 ps and 293. The worst path after the global route runs from
``u_lookup.tag_c5[15]`` into the columns' ``word_c6``.

R14: a narrower core
--------------------

With the fanout cap, repair at placement upsizes less, and R13's placed block read
51.9% of its core, outside our floorplan check's 54% +/- 2 (the first CI run on
commit 5708a29, C12, failed there). R14 (commit 75dbe54) sized the core for 20% growth
from synthesis in place of 26%: 194.238 um wide in place of 196.452 um, which takes
0.55 um off each entry column (15.12 um). Its timing-driven placement pass diverged
(GPL-0307) at the placer's default step factor 1.05, and the first pass at 1.02; at
1.04 (commit c825008) both passes ended on their snapshots and the block read setup
-6.3 ps (TNS -11.1 ps), hold -1.7 ps, 52.6%, and after the tree -12.6 ps (TNS -73.2
ps), hold +9.3 ps. Its global route after repair overflowed by 6,969, against R13's
353, nearly all of it in the columns' vertical layers:

.. code-block:: text

   M2   460200   162293   35.27%   3 /  1 / 1109
   M3   756652   280711   37.10%   1 /  4 / 4290
   M4   463418   101811   21.97%   2 /  1 /  608
   M5   542791   105717   19.48%   0 /  4 /  962
   Total                                  6969

The columns need their 15.67 um. R14 was not routed.

R15: the same columns on a shorter core
---------------------------------------

R15 (commit 647881b) keeps the core at least as wide as the macro row with 15.67 um
columns and lets the area at 20% growth set its height: 196.452 x 147.420 um (die
196.452 + 1.08 by 148.500 um), 1.62 um less of band than R13. Its timing-driven pass
diverged (GPL-0307) at 1.05 and at 1.04. Every pass of R13, R14 and R15 diverged within
a few iterations after its first small region finished, and the four foot regions
(20 cells, 2 um2 in 125 um2 each) finished first; where that came before the pass's
first snapshot (overflow under 0.25), the placer stopped. The foot regions are gone:
their cells, the drivers of the macros' address and control pins, are placed with the
rest and moved into the same boxes after global placement (80 cells, the largest move
113.4 um), and the step factor is the default again. Both passes then ended on their
snapshots (iterations 273 and 277, overflow 0.249 and 0.248), the same at four and at
eight threads, and the placed block reads setup +17.3 ps (TNS 0), hold -1.5 ps, 52.6%
of the core, our floorplan check 15 of 15.

R13's route
-----------

R13's global route went through the route stage of eleven detailed passes (commit
5708a29, 3 hours 16 minutes at eight threads, beside R14 and R15 at a lower priority;
peak memory 17.1 GB). It leaves 2,600 violations, against R11's 1,408:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1 to 4
     - 5 to 8
     - 9 to 11
   * - R13
     - 28,295, 13,847, 13,147, 7,575
     - 5,871, 5,009, 4,488, 4,297
     - 3,982, 3,606, 2,600

By place, from the router's report: 1,725 at y 80 to 100 um and 868 higher in the
columns, 7 below. By column, 443, 22, 198 and 1,937 (R11: 453, 121, 285 and 511):
the spread columns 0 to 2 route as well as R11's or better, and column 3 four times
worse, nearly all of it at x 165 to 172 um and y 80 to 140 um. The nets named most
often there are buffer trees that the fanout cap built in column 3 (``fanout1816``,
``fanout1818``, ``fanout1846``, ``fanout2109``: 32 loads each) and repair buffers
of 18 to 30 loads, all of them with their loads at x 165 to 172 um. By kind, 1,051
end-of-line keep-outs, 756 shorts, 321 spacing, 235 end-of-line and 225 cut spacing
on V3 and V4::

   [INFO DRT-0199]   Number of violations = 2600.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    150      0     75      0
   EOL                  0     55      0     94      0     73      0     13
   Metal Spacing       25     55      0    167      0     56      0     18
   Recheck              0      4      0      7      0      1      0      0
   Short                0    229     22    263      5    198      4     35
   eolKeepOut           0    222      0    320      0    452      0     57

Extracted in a session of its own (the ECO stage's first step, 89 s), R13 reads setup
-36.0 ps (TNS -2,422.8 ps) and hold -2.2 ps, against R11's -109.0 ps, -27,358.1 ps and
-10.3 ps. The worst path runs from ``g_queue[1].u_wq.head_reg`` into
``g_pair[3].u_slice.word_c5[103]``, the next from ``u_lookup.push_write_c6`` into
``g_pair[1]``'s ``word_c6``: the lookup's cycle-6 paths that decided R11 now have
their clock. The wire length is 364,105 um (R11: 349,298 um by sign-off).

R15 after the tree (commit 647881b, at a lower priority beside R13's route) reads
setup -10.5 ps (TNS -43.5 ps) and hold -0.8 ps; the worst path is a request input
(``req_tag[8]``) into ``u_input.tag_c3``. The two delay buffers ahead of the
lookup's cycle-6 gate leave its registers 5.2 ps before ``push_write_c6``.

R13's timing ECO
----------------

The ECO stage (commit 5708a29) ran on R13's routed database and the SPEF of its own
extraction session. Its repair fixed 45 slew violations with 73 buffers on 47 nets,
worked on 606 setup endpoints (211 cells resized, 164 of them to another threshold
voltage, 19 pin swaps, 2 clones) and put 73 hold buffers on 72 endpoints, and then
read setup +20.2 ps (TNS 0) and hold +10.0 ps, with the changed nets timed without
wires (EST-0027). Legalized with every unchanged cell locked, 348 cells were added or
changed and the wires of 804 nets destroyed; the incremental global route finished
with its congestion warning (GRT-0115), and detailed routing began its first of four
passes at 17:08.

R15's first global route after the tree overflowed by 16,556 (M3 9,229, M2 4,392,
M4 1,800, M5 1,135) with 471,771 um of wire, where R13's read 531 and 419,638 um.
The foot drivers, moved after both placement passes, had stood up to 113 um from
their boxes, among the logic that they connect to.

R16 (not committed) moved the foot drivers into their boxes between the two placement
passes and held them locked through the timing-driven pass. It placed at setup -10.4
ps (TNS -17.6 ps), hold -1.7 ps, 53.4%, the timing-driven pass ending at its target
(iteration 368) without diverging; but the trial global route of the placed block
read 174,094 overflow and 681,863 um of wire, against R15's 12,441 on the same trial.
It was dropped, and the committed flow is R15's. The foot drivers need a placement
that keeps them near both their boxes and their logic; that is open.

R13's ECO stage had finished the first of its four detailed passes when this record
was written, with 3,931 violations (the route stage left 2,600); its later passes,
its extraction and sign-off on it have not been read.
