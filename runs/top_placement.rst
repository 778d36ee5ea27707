=====================
sf_top placement, T2
=====================

The top was placed on the placed partition's LEF and per-corner Liberty views (die
832.14 x 154.44 um, logic column 75.92 um wide from the synthesized area at 54%,
``u_bank2`` and ``u_bank3`` mirrored, 422 channel repeaters for the outer
partitions). Slow corner, functional mode, ideal clocks.

Result: setup WNS -293.0 ps, TNS -6,564.7 ps, hold +11.9 ps at the fast corner.

Diagnosis. Timing-driven global placement and rebuffering both stopped with RSZ-2008
on wires that cross a partition, so the run places by wire length and repair only
sizes, swaps and clones. The AXI and register logic was pulled toward the west
channel repeaters and legalized on both sides of ``u_bank1``. The worst path,
``u_regs.acc_ack_reg`` to ``u_regs.inject_config[23]_reg``, crosses ``u_bank1`` four
times at about 80 ps each, and the counters of ``u_regs`` follow at down to -138 ps.
Chain ends to ``scan_out`` miss their 444 ps budget to the west edge by 161 ps.

Tried and withdrawn. A region holding the column's logic stopped global placement
with GPL-0301 (101% of an 11,400 um2 region for about 6,000 um2 of cells).

Next. Keep the top's logic in the column (a larger region or blockages over the
partitions for standard cells), then timing-driven placement again, and buffer the
scan ends in the channels once the chains are stitched. An earlier placement on a
stand-in partition view closed at about +11 ps, which is not a result for the real
views.
