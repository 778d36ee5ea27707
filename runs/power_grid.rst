==========================
Power grid and static drop
==========================

The sign-off runs S4 and S3 read 1.13% (VDD) and 1.03% (VSS) in the partition
against its 0.4%, and 4.61% and 4.87% at the top against 2.0%. Runs G1 to G13
rebuilt the grid of copies of R8's and T17's final databases with changed pdn
scripts and measured each in OpenROAD's ``analyze_power_grid`` (2026-12-21, two
threads, with the scripts of commit 2f1a73b). The measure takes each instance's power
from the sign-off run's power report, each partition at the top at its own
53.06 mW, the kit's layer resistances with M8 and M9 at 0.401 ohm a square, and
at the top the bump points of ``signoff/sf_top.bumps.toml`` as 1.6 um pins on M9.
On the unchanged grids (G1, G5) it gives sign-off's figures to the hundredth of
a percent. Sign-off itself has not yet read any of the new grids, and none has
been through the layout deck.

Causes
======

In the partition each crossing of an M5 strap and a cell row's rail is one via
stack from M2 to M5, about 20 ohm. Where the nearest strap falls in a macro's halo,
the last 4 um of a row is fed from one side only, and the tree's leaf and delay
buffers often stand there. One such stack carried 77 uA, about 0.5% on its own.

At the top, sign-off draws each partition's current from the middle of each of its
37 M5 pin straps, 4 um of 0.12 um M5 from the next M6 strap at a 5.4 um pitch. With
M6 to M9 taken as ideal that alone left 1.39%. Only one M5 strap of each net
crossed the payload macro's 6 um M4 rails (1.92% with M6 to M9 ideal). Beyond those
two, the mesh is thin: taking M8 and M9 as ideal brought 4.61% to 2.92%, M6 alone
to 3.04% and M7 alone to 3.41%.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Grid
     - VDD (%)
     - VSS (%)
   * - G1
     - ``sf_bank``
     - R8's grid, rebuilt
     - 1.13
     - 1.03
   * - G2
     - ``sf_bank``
     - M5 pitch 2.7 um
     - 0.36
     - 0.46
   * - G3
     - ``sf_bank``
     - an M5 pair inside each row end beside a macro halo, first placement
     - 0.66
     - 0.23
   * - G4
     - ``sf_bank``
     - the same pairs stepped clear of the regular straps (11 pairs in R8)
     - 0.27
     - 0.23
   * - G5
     - ``sf_top``
     - T17's grid, rebuilt
     - 4.61
     - 4.87
   * - G6
     - ``sf_top``
     - an M6 pair at the partitions' mid-height, the payload macro's own M5 at 1.35 um
     - 3.78
     - 3.53
   * - G7
     - ``sf_top``
     - G6 with M9 at a sixth and M8 at an eighth of the bump pitch
     - 2.22
     - 2.09
   * - G8
     - ``sf_top``
     - G7 with M7 at 5.4 um
     - 1.84
     - 1.64
   * - G9
     - ``sf_top``
     - G7 with one 0.544 um M6 pair at mid-height, M6 otherwise unchanged
     - 2.06
     - 2.15
   * - G10
     - ``sf_top``
     - G8 with the payload macro's M5 at 0.675 um
     - 1.58
     - 1.48
   * - G11
     - ``sf_top``
     - G8 with M6 at 2.7 um
     - 1.42
     - 1.27
   * - G12
     - ``sf_top``
     - G11 as written in ``flow/sf_top/pdn.tcl``
     - 1.42
     - 1.26
   * - G13
     - ``sf_top``
     - G12 with M6 back at 5.4 um, its offset putting a pair across the partitions' mid-height
     - 1.84
     - 1.63

The top's grid is now G12. Each 16 um pad holds two straps of each net on M9
(208 VDD and 200 VSS source points on T17's die). M6 and M7 give about twice the
share of their tracks to power, a third each. T17's routing used little of either
above the partitions, and T18's global route used 26% of M6 and 1% of M7 before the
change. T18's grid was rebuilt with this script on its global-routed database,
ahead of detailed routing, since placement depends only on the rails and the M5
straps, which are unchanged outside the payload macro.

The partition's row-end pairs (G4) cost about 20 of the 285 M5 tracks in each entry
column, where the routing is short already, so they wait for the next partition run
together with its routing changes. A pitch of 2.7 um (G2) costs about 370 tracks and
still misses on VSS.

The row-end pairs went into the partition with R21 (commit fe2abb2), on the placement
whose column cells are spread across the columns. Sign-off read 0.27% on VDD and 0.23%
on VSS (S21), the figures of G4, where R20 without them read 1.12% and 0.70% (S20).
R21's route left 105 violations against R20's 136 (see ``bank_route.rst``).
