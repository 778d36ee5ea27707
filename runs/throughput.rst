=====================
Lookup rate, run M3
=====================

The throughput model (``model/sf_throughput.py``) plays the top's scheduling cycle by
cycle with both ports valid every cycle, uniformly random lines, credits returned at
once and the opcode mix of the sustained workload. Run with::

  python3 model/sf_throughput.py --rules rtl specification --depth 32
  python3 model/sf_throughput.py --rules rtl specification --depth 16

With the scheduling rules as first written (round-robin response arbitration, oldest
replay entry first) the rate fell short of two requests a cycle:

.. list-table::
   :header-rows: 1

   * - Rules
     - Depth
     - Lookups per cycle
     - Ready-low cycles per 10^6
     - Worst latency (cycles)
   * - first written
     - 32
     - 1.99746
     - 1,269
     - 63
   * - first written
     - 16
     - 1.99303
     - 3,486
     - 35
   * - implemented
     - 32
     - 1.99998
     - 9
     - 68
   * - implemented
     - 16
     - 1.99907
     - 465
     - 32

The two response ports carry exactly the offered rate, so every cycle in which fewer
than two bank buffers hold a response loses output for good. With round-robin the
buffers ran dry one at a time, the backlog grew into the replay queue, and ready fell.
We changed the arbiter to serve the fullest buffers first (with a four-cycle age
guard), the replay pick to prefer an entry whose bank has two free response slots,
and added a starvation guard for the pick. The testbench's sustained workload now
reads 2.0000 over its 5,000-cycle window (F1), and the model agrees with a scratch
simulation of the RTL within the spread of three seeds.

What is left: ready still falls on about nine cycles in a million at depth 32, so the
long-run rate is 1.99998, and the goal's formula (80 x rate - depth) gives 127.998
over a million cycles against 128. A hot line also limits the rate (1.44 with a
quarter of all requests on one line), since one sub-bank takes a read and a write
for each of its lookups.
