====================================
Netlist simulation checks, N1 to N12
====================================

We simulate the gate netlists of ``sf_bank`` and ``sf_top`` for three things that
neither the RTL runs nor the sign-off command look at: a scan shift through the
stitched chains, the four-state behaviour of the outputs under each reset, and the
testbench's MBIST run on the whole block as gates (the top's netlist with each
partition as its own netlist). The RTL is SystemVerilog that Icarus Verilog cannot
read, so the four-state runs use netlists. Verilator reads the bench but is
two-state, so it runs the MBIST only. The sign-off gate simulation runs the bench on
each level's netlist from random and all-ones starts, with the partitions as RTL at
the top. These checks do not repeat it.

Every check prints one line per item and closes with ``N passed, N failed``. It
exits non-zero on any failure, and also when an input is missing, a netlist line
cannot be parsed, a chain cannot be traced or a simulation does not finish.

Running
=======

The targets are in ``sim/checks.mk``. Outputs go to ``build/checks/``, each with a
``report.txt``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Does
   * - ``make -f sim/checks.mk scan-shift LEVEL=sf_bank``
     - scan shift of ``build/sf_bank/place.v``
   * - ``make -f sim/checks.mk scan-shift LEVEL=sf_top``
     - scan shift of ``build/sf_top/place.v`` with ``build/sf_bank/place.v``
       (``NETLIST`` and ``PARTITION_NETLISTS`` choose others)
   * - ``make -f sim/checks.mk reset-xcheck [LEVEL=sf_top]``
     - four-state reset runs on the synthesized netlists
   * - ``make -f sim/checks.mk mbist-flat TOP_NETLIST=... BANK_NETLIST=...``
     - the bench's MBIST run on the whole block (by default both ``synth.v``)
   * - ``make -f sim/checks.mk seq-cells``
     - our sequential cell models against the kit's
   * - ``make -f sim/checks.mk checks-bad``
     - every bad input below, each of which must fail for its own reason

``scan-shift-bad``, ``scan-shift-bad-se``, ``reset-xcheck-bad``, ``mbist-flat-bad``
and ``seq-cells-bad`` each run one bad input and fail. The first three derive it
from the partition's netlists (``BANK_PLACE_NETLIST`` and ``BANK_SYNTH_NETLIST``).
Verilator builds with three jobs, and the Icarus runs are single-threaded.

Cell models
===========

Combinational cells are the kit's own Verilog (the RVT files of the AO, INVBUF, OA
and SIMPLE groups), copied at run time under the LVT and SLVT names, which have the
same functions. Sequential cells are ours, in ``tb/netlist/asap7_seq_cells.v``,
because the kit's flip-flops update from UDP tables in the active region. With zero
delay a flip-flop behind a clock gate could then take its neighbour's new value on
the same edge. Ours update with nonblocking assignments.

``seq-cells`` drives our model and the kit's of each of the 33 sequential cells
with the same random inputs for 2,000 cycles, starting from X, and compares every
output 2 ns after each input change. SETN and RESETN are low on one change in four.
The first version of ``DFFASRHQNx1`` kept QN at 0 when SETN rose while RESETN was
still low, where the kit's table gives 1. We added that case.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells agreeing
     - Differences
   * - before the fix
     - 32 of 33
     - 50, all on ``DFFASRHQNx1``
   * - N1, after
     - 33 of 33
     - 0

Inputs
======

The netlists were copied to ``build/checks/inputs/`` so that the flow could go on
writing ``build/``. The two top netlists were built on the partition views that
came from the previous ``sf_bank`` RTL (6 scan chains, 2,011 flip-flops), while the
partition netlists are from the current one (10 chains, 3,547 flip-flops). Their
functional ports are the same. The scan ports differ in width and are not
connected at the top, so the mix changes nothing that these checks read.

.. list-table::
   :header-rows: 1

   * - Netlist
     - sha256 (first 16)
     - Content
   * - ``sf_bank`` synthesis
     - 18bad16e80bd64c1
     - 22,011 cells, 3,547 flip-flops
   * - ``sf_bank`` placement
     - 83e2ae173cb1c250
     - 26,795 instances, 3,547 scan flip-flops in 10 chains
   * - ``sf_top`` synthesis
     - 583eea955d193bda
     - 36,118 cells, 8,276 flip-flops
   * - ``sf_top`` placement
     - e4ccf8181d81b416
     - 8,069 scan flip-flops in 48 chains, 207 TAP flip-flops

Scan shift
==========

The chains are traced in the netlist, not taken from the flow's log. From each
``scan_in[i]`` the trace follows buffers and inverters to the next SI pin, lockup
latch D pin or scan output, and fails where a net reaches none or more than one.
It counts flip-flops (each SDFH inverts, as it has only QN), inverters and lockup
latches, and finds each flip-flop's clock port through buffers and clock gates. A
chain that changes clock or level without a lockup latch fails, as does a chain
that ends on another chain's ``scan_out``. Every scan flip-flop must lie on exactly
one chain.

Icarus then holds ``scan_mode`` and ``scan_en`` at 1 and runs ``clk`` and
``axi_clk`` in phase at 10 ns, with ``tap_tck`` idle and the TAP in reset. Every
chain gets a 0011 run and then a walking one, each longer than the longest chain.
The one starts at a different bit in every chain, so no two chains carry the same
pattern. Data changes 1 ns after the falling edge and ``scan_out`` is sampled 4 ns
later. Each pattern bit must come out after as many cycles as the chain has
flip-flops, inverted when the chain inverts an odd number of times.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Chains
     - Lengths
     - Lockup latches
     - Result
   * - N2
     - ``sf_bank`` placement
     - 10, all passed
     - 354 to 355
     - none (one clock)
     - 11 passed, 0 failed
   * - N3
     - ``sf_top`` placement with four ``sf_bank`` placements
     - 48, all passed
     - 168 to 169
     - 10 on chain 0, which changes between ``clk`` and ``axi_clk`` ten times
     - 48 passed, 1 failed

N3 fails its coverage item:

::

   FAIL coverage: 14188 of 22257 scan flip-flops are on no chain (first u_bank0/bank_id_q[0]_reg)

In that netlist the partitions' chains are not connected to the top's scan ports.
Their ``scan_in`` pins are tied low and their ``scan_out`` pins are open, as in the
RTL. The shift through the ten lockup latches of chain 0 passes. Earlier runs on
the previous bank RTL (6 chains of 335 and 336) passed in the same way.

Top with chains through the partitions
--------------------------------------

A later placement of the top (sha256 5f36f13351259af9) stitches the partitions'
chains into its own, with a lockup latch where a chain enters a partition. It was
placed on the 6-chain partition views, and the only partition netlist at hand was a
newer 10-chain placement (sha256 2392e3cc4a3e00d1).

N11 stops at the netlist:

::

   FAIL netlist: 55 nets have two drivers, first s_axi_arready (_54177_/Y and s_axi_arready_west_channel/Y), ...

Read as Verilog, the netlist shorts 55 outputs (``s_axi_arready``, ``bvalid``,
``bresp[0]``, ``rvalid``, ``rresp[0]``, ``tap_tdo``, ``tap_tdo_en`` and all 48
``scan_out`` bits). Each port now reaches its driver through the new channel
repeaters and an ``assign``, but the driver's own net kept the port's name, and a
net of that name is the port. The netlist also gives 1,467 instances, nearly all
channel repeaters (``*_west_gap``, ``*_column_west`` and the like), the name of a
net, which Verilog does not allow, and Icarus rejects it. The database behind it
may well be sound. The repeater and net naming of the top's channel step needs
fixing before any netlist check, the sign-off gate simulation or the equivalence
check can read this netlist.

For N12 we made a diagnostic copy (not a fix) in which those 68 connections and
1,467 instances are renamed, and ran the scan shift on it.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
   * - N11
     - top placement with chains through the partitions
     - ``FAIL netlist``, 0 passed, 1 failed
   * - N12
     - the same with the names repaired in a copy
     - 48 chains pass, 335 to 356 flip-flops, 27 lockup latches (21 at a
       partition entry, 6 at a clock change). 48 passed, 1 failed

N12's failure is its coverage item, 5,676 partition flip-flops on no chain. These
are the bank's chains 6 to 9, which the 6-chain views did not have. The chains
that the top did stitch shift correctly through the partitions and their lockup
latches.

The top's channel step now names each repeater's output net ``<instance>_net``,
moves a port's name with the port to the repeater's net, and removes the tie and
buffer that synthesis had left on a freed ``scan_out`` port. Every stage of the top
checks the names before it saves and stops on a clash (``check_names`` in
``flow/sf_top/top.mk``); on T12's database it reports 70 nets with a port's name and
1,550 instances with a net's or port's name. N13 ran the scan shift on the T15
placement (sha256 08b92108721b22d3) beside the partition's placed netlist that its
views came from (sha256 1f069c2cac271f1b)::

   PASS coverage: all 22257 scan flip-flops are on one chain each
   lengths 350 to 356, pattern 728 bits, 1086 shift cycles, total 153.5 s
   64 passed, 0 failed

Reset
=====

Every flip-flop and macro output starts at X, and no value is randomised. The
clocks run (``clk`` at 1.111 ns, ``axi_clk`` rising on every second ``clk`` edge,
``tap_tck`` at 40 ns), valids are low and the AXI master is ready for responses.
Two ``clk`` edges after the start one reset falls. It stays low for 24 ``clk``
cycles, 40 when ``s_axi_aresetn`` is among them, more than the 16 of the system
rules. Outputs are sampled on every falling edge of ``clk``. Each control output
must be 0 or 1 from the edge given below until release. A reset alone leaves the
other domains at X, and what the outputs do after its release depends on them. So
only the run with all three resets, and the partition's run with its only reset,
go on checking through release and the sweep, for 300 more cycles.

The edges allowed come from the Interfaces document, section Resets. Outputs
holding data (``rsp*_data``, ``s_axi_rdata``, ``tap_tdo``, ``scan_out``) are not
checked. The credit pins are inputs, so there are no credit outputs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outputs
     - Known from
   * - ``rst_n``
     - ``req0_ready``, ``req1_ready``
     - 4th ``clk`` edge (third, fourth if the fall is close to an edge)
   * - ``rst_n``
     - ``rsp0_valid``, ``rsp1_valid``
     - 7th ``clk`` edge (``RESET_STAGES`` after the ports close)
   * - ``rst_n``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - 6th ``clk`` edge (first ``axi_clk`` edge that sees the close)
   * - ``s_axi_aresetn``
     - ``s_axi_awready``, ``wready``, ``arready``, ``bvalid``, ``bresp``,
       ``rvalid``, ``rresp``
     - 4th ``axi_clk`` edge
   * - ``tap_trst_n``
     - ``tap_tdo_en``
     - at once
   * - ``rst_n`` of ``sf_bank``
     - ``rsp_valid``, ``err_ce``, ``err_ue``, ``err_plru``, ``cfg_init_done``,
       ``bist_fail``
     - 1st ``clk`` edge (synchronous reset, registered outputs)

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Cases
     - Result
   * - N4
     - ``sf_bank`` synthesis
     - ``rst_n``, checked through the sweep
     - 1 passed, ``cfg_init_done`` rises 256 edges after release
   * - N5
     - ``sf_bank`` placement (scan flip-flops with SE low)
     - as N4
     - 1 passed, 256 edges
   * - N6
     - ``sf_top`` and ``sf_bank`` synthesis
     - ``rst_n``, ``s_axi_aresetn``, ``tap_trst_n``, all three
     - 4 passed, ``req0_ready`` rises 263 edges after release
   * - N7
     - ``sf_top`` and ``sf_bank`` placement
     - as N6
     - 4 passed, 263 edges

Before the reset fell, every checked output of the partition was X, and at the top
9 of the 12 in the run with all three resets. ``s_axi_awready``, ``wready`` and
``arready`` were already 0, because they follow the AXI valids, which are held low. The reopening after 263
cycles is within the specification, which asks for at least 2 + 3 + 256 = 261.

MBIST on the whole block
========================

Verilator builds the bench with the top's netlist, the partition's netlist (one
definition for the four instances), the cell models and our macro models. The run
is the line of ``tb/runs.txt`` with ``+test=mbist`` (``+seed=9``) and
``+period_ns=1.111``. It passes when the last line is ``BENCH PASS`` and
``FIGURE mbist_cycles`` is at most 40,000. Verilator starts every register at 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlists
     - Result
     - mbist_cycles
     - Build
     - Run
   * - earlier
     - ``sf_top`` RTL, ``sf_bank`` synthesis of the previous RTL
     - BENCH PASS
     - 2,588
     - 316 s
     - 2 s
   * - N8
     - both synthesis
     - BENCH PASS
     - 2,588
     - 437 s
     - 4 s
   * - N10
     - both placement
     - BENCH PASS
     - 2,588
     - 478 s
     - 33 s

The builds used Verilator's ``-O1``, the C++ compiler's default ``-Os`` and three
jobs. Of the 478 s of N10, Verilator itself took 159 s and the C++ 300 s, most of it
in one file of about 11 MB that compiles on one core. An earlier build of the same
placed pair with the C++ at ``-O0`` (``MBIST_CFLAGS=-O0``) took 300 s and ran for
123 s. That is quicker for a single run and no quicker for the pair of runs that
``mbist-flat`` and ``mbist-flat-bad`` make, so the default stays.

Bad inputs, N9
==============

``checks-bad`` ran every bad input on the netlists above. Each failed, for the
reason the target looks for.

.. list-table::
   :header-rows: 1

   * - Target
     - Input (``tests/cases/``)
     - Seen
   * - ``seq-cells-bad``
     - ``seq_cells_latch_inverted.py``, with DLLx1 open while CLK is high
     - ``FAIL DLLx1_ASAP7_75t_R: 1991 differences``
   * - ``scan-shift-bad``
     - ``scan_si_reconnected.py``, with SI of flip-flop 100 of chain 2 on the QN
       of flip-flop 98
     - chain 2 ``cannot trace: forks at net _00698_``, and 256 of 3,547 scan
       flip-flops on no chain
   * - ``scan-shift-bad-se``
     - ``scan_se_tied_low.py``, with SE of flip-flop 200 of chain 3 tied low
     - chain 3 ``449 of 726 bits wrong at scan_out``
   * - ``reset-xcheck-bad``
     - ``reset_removed.py``, with the reset input of the gate ahead of the
       register behind ``bist_fail[0]`` tied to its inactive level
     - ``bist_fail`` X or Z on all 323 samples
   * - ``mbist-flat-bad``
     - ``+stuck_entry_bit=77`` of our entry macro model
     - ``BENCH FAIL``, fail map 03fcff3fcff (every entry macro), run 4 s on
       the N8 netlists

Run times
=========

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Time
   * - N1
     - ``seq-cells``
     - 1.4 s
   * - N2
     - ``scan-shift``, ``sf_bank``
     - 29 s (trace 5 s, compile 4 s, 1,083 shift cycles 20 s)
   * - N3
     - ``scan-shift``, ``sf_top``
     - 91 s (trace 22 s, compile 21 s, 525 shift cycles 48 s)
   * - N4, N5
     - ``reset-xcheck``, ``sf_bank``
     - 6 s each
   * - N6
     - ``reset-xcheck``, ``sf_top`` synthesis
     - 85 s (compile 16 s, four runs of 15 to 24 s)
   * - N7
     - ``reset-xcheck``, ``sf_top`` placement
     - 115 s
   * - N8
     - ``mbist-flat``, synthesis
     - 441 s
   * - N9
     - ``checks-bad``
     - 70 s, the MBIST run on a build of the N8 netlists made before it
       (435 s)
   * - N10
     - ``mbist-flat``, placement
     - 512 s
   * - N11
     - ``scan-shift``, ``sf_top`` with chains through the partitions
     - 14 s (stops after reading the netlists)
   * - N12
     - ``scan-shift``, the diagnostic copy of N11's netlist
     - 142 s (trace 17 s, compile 17 s, 1,086 shift cycles 108 s)
   * - N13
     - ``scan-shift``, ``sf_top`` T15 placement with the partition's placed netlist
     - 154 s, 63 chains and coverage pass

Not checked
===========

* The simulations have no delays. Hold along the chains, the lockup latches'
  timing and the scan ends' budget are for static timing.
* The scan check shifts only. Capture is not simulated.
* The top netlist with chains through the partitions passes the scan shift from
  T15 on (N13). The reset and MBIST runs have not been repeated on it.
* The top netlists come from the 6-chain partition views, and no partition
  netlist of that generation was left (see Inputs). Every top-level run must be
  repeated once the top is rebuilt on the current views, with the partition
  netlist those views came from.
* The MBIST run starts from zeros, and the four-state runs do not run the bench.
