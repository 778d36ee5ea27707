=============================
sf_bank placement, B1 to B4
=============================

The partition was synthesized at full size and placed on its designed floorplan
(179.17 x 150.12 um die, the eight entry macros as four facing pairs on the north
edge, pins on the east edge) with scan flip-flops swapped in and six chains stitched.
Timing is the slow corner in the functional mode with ideal clocks.

B1: first placement
===================

The first run placed the PLRU register files in the middle of the logic band and
closed at -187.1 ps of setup slack (TNS -10,682 ps). The first trial global route
with that macro placement overflowed by 37,688, mostly where the band's logic routed
over the two register files. We moved them to the south-west corner and guided each
column's logic with a placement region that is dropped before legalization, since
kept as a fence it left no room for repair buffers (DPL-0036). The overflow fell to
6,203.

B2: the sub-bank select
=======================

With the macros moved, placement closed at -11.0 ps. The paths before repair
(``place_unrepaired.rpt``) showed the cause. 452 endpoints failed on one path shape::

  u_lookup.sub_c4_reg -> buffer tree (54 loads at its last stage) -> read mux
    -> 7-level syndrome tree -> correction -> forward mux -> g_pair[*].u_slice.word_c5

One register selected the sub-bank for all 512 read multiplexer bits in four columns,
and the select alone took about 220 ps through its buffers. The second group (51
endpoints, -82 ps) was the cycle-5 round trip from the columns to the hit logic in
the band and back, and the third the static ``cfg_bank_id`` input, which went to the
response register without a register of its own.

B3: one select register a column
================================

Each slice now registers its own copy of the sub-bank select from cycle 3, and
``cfg_bank_id`` is registered at the pin.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS before repair (ps)
     - WNS (ps)
     - TNS (ps)
     - Trial route overflow
   * - B2
     - -118.7
     - -11.0
     - -142.5
     - 6,203
   * - B3
     - -67.3
     - -3.4
     - -9.0
     - 4,911

The worst path before repair still starts at ``g_pair[3].u_slice.read_sub_c4_reg``
and ends in other columns, so synthesis merged the four copies into one. The next run
marks them with a keep attribute. The remaining overflow (M3 3,425, M2 922) sits at
the foot of each macro column, where about 400 nets a column cross between the band
and the macro pins (``sf_bank_place_congestion.png``). It has to be removed before
detailed routing, either by keeping more of the write data in the columns or by a
floorplan with the band's write logic next to the macro pins. Hold was not repaired,
since it is left to the stage after the clock tree.

B4: the copies kept
===================

With the keep attribute on each column's select register, synthesis leaves four
registers (checked in the netlist), and the select paths left the list of failing
paths before repair. Placement closed at -1.3 ps (TNS -2.0 ps). The worst path before
repair is now the cycle-5 round trip (``u_lookup.forward_same_c5_reg`` to
``u_lookup.target_entry_c6``, -68.8 ps), which repair closes.
