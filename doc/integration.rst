=================================
Timberline-SF Integration Notes
=================================

Timberline-SF is placed once in each home slice, as a strip between the
mesh stop to the north and the home tracker to the south. It is a hard block
with four copies of the ``sf_bank`` partition inside. It routes signals on
M1 to M7, and M8 and M9 carry its power. Its outline is given in the
Timberline-SF Snoop Filter Specification, section Outline at RTL freeze.
The ports are listed in the Interfaces document, section Top-level ports,
and the rules that the mesh stop, the tracker and the system must keep are
in its section System rules.


Clocks
======

The block takes three clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Clock
     - Period
     - Pin
     - Relation
   * - ``clk``
     - 1.111 ns
     - north, middle
     - core clock, 900 MHz
   * - ``axi_clk``
     - 2.222 ns
     - west
     - ``clk`` divided by two outside the block, rising edges on every
       second rising edge of ``clk``
   * - ``tap_tck``
     - 40 ns
     - west
     - asynchronous to both

``clk`` and ``axi_clk`` are timed as synchronous clocks from their pins,
with 35 ps of setup uncertainty and 8 ps of hold uncertainty. The chip must
deliver their edges aligned at the block's pins, because any skew between
them adds to the paths between the AXI slave and the register block and is
not budgeted. In the scan shift mode both are driven at 10 ns. ``tap_tck``
stays at 40 ns in all modes.

Inside, the core clock has a trunk running east and west to one clock pin
on each partition, and the top-level registers get the insertion delay of
the partitions added ahead of them. The chip sees one clock pin for each
clock and the insertion delay in the block's Liberty model.


Resets
======

``rst_n``, ``s_axi_aresetn`` and ``tap_trst_n`` are active low and may be
asserted at any time. The first two are synchronised inside and act through
synchronous resets, so their clocks must run while they are low. Each must
be held low for the width given in the system rules. ``tap_trst_n`` resets
the TAP asynchronously.

At power-up the system asserts all three resets, starts ``clk`` and
``axi_clk``, and releases them in any order once the widths are met. The
domains are independent. After ``rst_n`` rises, each bank sweeps its
entries to invalid, and the request ports open when all four have
finished. The mesh stop needs no timer because it can wait for
``reqN_ready``. Software can watch STATUS bit 0
(open).

A core reset in operation must be prepared by the system. The tracked
caches are flushed first, or the tracker is reset together with the block,
since the filter forgets every line and the lookups still outstanding when
the core logic resets get no response. AXI responses already given are
kept, and AXI accesses pending at the close end with SLVERR. An AXI reset
alone touches only the AXI slave, and a TAP reset alone only the TAP (it
stops a running MBIST). The full outcome at each port is in the Interfaces
document, section Resets.


Pins and pin orders
===================

Requests enter in the middle of the north edge together with ``clk`` and
``rst_n``, and responses with their credit inputs leave in the middle of
the south edge. The AXI4-Lite slave with ``axi_clk`` and ``s_axi_aresetn``,
the TAP and the scan ports sit on the west edge. The pin counts per edge are
in the Timberline-SF Snoop Filter Specification, section Pins.

The pin orders for the mesh stop (north) and the home tracker (south) are
written by the block's floorplan stage from its pin placement. They are
handed over with the views below, so that the neighbours can place their
matching pins in the same order.


Hand-off views
==============

The Makefile builds these views from the signed-off databases of both
levels. Figures in them that rest on the macros' typical-only views are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - View
     - Level
     - Contents
   * - GDS
     - ``sf_top``
     - full layout with the four partitions and 41 macros merged
   * - LEF
     - ``sf_top``, ``sf_bank``
     - abstract with pins, obstructions and power pins
   * - Liberty
     - ``sf_top``, ``sf_bank``
     - timing model at the sign-off corners
   * - netlist
     - ``sf_top``, ``sf_bank``
     - Verilog netlist after scan stitching
   * - SPEF
     - ``sf_top``, ``sf_bank``
     - extracted parasitics
   * - SDC
     - ``sf_top``
     - one constraint file per mode: ``func``, ``mbist``, ``shift``,
       ``capture``

The SDC files give the port budgets of the Interfaces document as input and
output delays, and the chip's paths to and from the block must fit within
the outside share of each port.


Power
=====

The block has one supply, with ``VDD`` and ``VSS`` as its power pins. They
are reached from bumps on a 50 um grid over the whole block, alternating VDD
and VSS along each row and column, and each bump lands as a pad footprint on
the M9 straps of the block. The bump grid of the chip must therefore line up
with it. The IR analysis of the block starts at these bumps and covers the
drop down to its cells within the limit of the Statement of Work, section 3.
How that limit is shared between the levels is derived in the Specification,
section Power grid and IR drop.


Scan
====

All registers of ``clk`` and ``axi_clk`` are on scan chains. The TAP and
its ``tap_tck`` synchronisers are not, so the TAP works in test mode.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``scan_mode``
     - 1 in both scan modes. It also masks the edges of the MBIST run bit,
       so a run bit set in scan mode starts no run.
   * - ``scan_en``
     - 1 to shift, 0 to capture. It is also the test enable of the clock
       gates.
   * - ``scan_in[62:0]``
     - chain inputs
   * - ``scan_out[62:0]``
     - chain outputs

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Mode
     - Clocks
     - Pins
   * - ``shift``
     - ``clk`` and ``axi_clk`` at 10 ns
     - ``scan_mode`` = 1, ``scan_en`` = 1
   * - ``capture``
     - ``clk`` 1.111 ns, ``axi_clk`` 2.222 ns
     - ``scan_mode`` = 1, ``scan_en`` = 0
   * - ``func``, ``mbist``
     - functional clocks
     - ``scan_mode`` = 0, ``scan_en`` = 0

The chains are stitched in placement order with lockup latches at each
change of clock and each crossing between a partition and the top, and
their count is fixed at RTL freeze (Specification, section Scan). The
chain description, with the order and length of each chain, is produced by
the scan stitching and handed over with the views.


MBIST through the TAP
=====================

One controller tests all 41 macros with March C- at the core clock. A run is
expected to take about 2.9 us, or 72 TCK periods (Specification, section
MBIST and the TAP), and must end within 44 us, or 1,111 TCK periods. Before
a run the system must flush the tracked caches, because after the run the
request ports stay closed until a core reset, which empties the filter.
``scan_mode`` must be 0.

The TAP is used through its standard states. Data and instructions shift
least significant bit first, TDI and TMS are sampled on the rising edge of
``tap_tck``, and ``tap_tdo`` changes on the falling edge. The instruction
codes are 0001 (IDCODE, 32-bit DR), 1000 (MBIST_CTRL, 1-bit DR) and 1001
(MBIST_STATUS, 60-bit DR), and the status fields are listed in the
Interfaces document, section TAP.

The sequence below starts a run and reads its result. TMS values are given
one per TCK rising edge.

.. list-table::
   :header-rows: 1
   :widths: 5 35 60

   * - Step
     - TMS and TDI
     - Effect
   * - 1
     - pulse ``tap_trst_n`` low, or TMS 1 for five cycles, then TMS 0
     - Test-Logic-Reset, then Run-Test/Idle. The instruction is IDCODE.
   * - 2
     - TMS 1, 0, 0, then 32 cycles with TMS 1 on the last, then TMS 1, 0
     - Optional check. TDO gives 0x1534_6001.
   * - 3
     - TMS 1, 1, 0, 0, then TDI 0, 0, 0, 1 with TMS 0, 0, 0, 1, then TMS
       1, 0
     - Instruction MBIST_CTRL. TDO gives 1, 0, 1, 0 from the captured 0101.
   * - 4
     - TMS 1, 0, 0, then TDI 1 with TMS 1, then TMS 1, 0
     - The run bit is set at Update-DR and the run starts. TDO gives the
       old run bit, 0.
   * - 5
     - TMS 0 for about 100 cycles
     - Wait in Run-Test/Idle.
   * - 6
     - TMS 1, 1, 0, 0, then TDI 1, 0, 0, 1 with TMS 0, 0, 0, 1, then TMS
       1, 0
     - Instruction MBIST_STATUS.
   * - 7
     - TMS 1, 0, 0, then 60 cycles with TMS 1 on the last, then TMS 1, 0
     - TDO gives busy, done, fail, the fail map and the cycle count. Repeat
       until busy is 0 and done is 1, then read once more.
   * - 8
     - core reset (``rst_n``)
     - The request ports reopen after the sweep.

Each status bit crosses into the TCK domain through its own synchroniser,
so a capture taken as done rises may mix old and new bits. The extra read
in step 7 avoids that. A pass shows fail = 0 and an all-zero fail map.
Bit 3 + 10b + j of the map names macro j of bank b, and bit 43 the payload
macro. The cycle count is the run's length in core cycles.

A run can be stopped by shifting 0 into MBIST_CTRL while it is busy.
Passing through Test-Logic-Reset (five cycles of TMS 1, or ``tap_trst_n``)
clears the run bit and stops the run too, so the TAP must stay out of that
state during a run. A stopped run leaves the block closed until a core
reset, like a finished one. The run bit may stay 1 through the core reset,
because the controller starts only on a new rising edge. For the same
reason a second run before the core reset, or a run after a run bit set
while ``scan_mode`` was 1, needs the run bit shifted to 0 and then to 1
again (step 4 twice, first with TDI 0).
