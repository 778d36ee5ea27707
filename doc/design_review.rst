============================
Timberline-SF Design Review
============================

Before any design work the architecture was reviewed by reviewers who had
no part in it and were given only the Statement of Work and the
architecture. Each worked concrete cases through it step by step,
recomputed its budgets and reported only faults that a failing case could
show. Rows R1 to R10 are that review, and rows C1 to C4 come from the same
kind of review of later changes to the architecture. Rows M1 and M2 were
found later by the Murphi models, as counterexamples to the rules then
written. Row C5 was found by the partition's trial global route. No
requirement was eased.

The models are run by ``make model`` (message model and pipeline model) and
by ``model/sf_throughput.py`` (throughput model). Testbench runs are named
by their ``test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With four response slots per bank and each slot held from the grant
       until the response leaves, a bank could take no more than its
       average load of half a lookup per cycle. Every idle cycle of a bank
       was lost, the replay queue filled and ready fell.
     - high
     - Eight slots per bank, so a bank can take 8/9 lookups per cycle.
     - throughput model at 16 and 32 entries, pipeline model,
       ``test=workload``
   * - R2
     - A replay entry and both new requests for one bank in one cycle make
       two enqueues, but the payload macro has one write port and held one
       payload per word, so one request's identity was lost.
     - high
     - Two payloads per word, both written in one access. A single enqueue
       also takes and writes a whole word, so words in use never exceed
       entries in use.
     - pipeline model, ``test=collide``
   * - R3
     - Entries E1 and E2 hold the same line. E1 is picked and fails, the
       pick made one cycle ahead takes E2, and E2 is answered before E1.
     - high
     - The pick skips the entry being replayed and any entry that has an
       older valid entry of the same line.
     - message model, ``test=collide``
   * - R4
     - With credits withheld and both ports valid every cycle, the
       registered ready let in six requests after the free count was read
       while only four entries were kept free, so two requests were dropped.
     - high
     - Ready stays high only while at least six entries are free.
     - pipeline model, ``test=credits``
   * - R5
     - When ``rst_n`` fell in mid-traffic, ready stayed high for up to three
       edges through the synchroniser, and the requests accepted then were
       discarded by the reset. The AXI readies fell later still.
     - high
     - Each ready and valid output was gated by its raw reset pin. This
       fix is replaced by C3, under which requests accepted before the close
       get no response and the tracker is reset with the block.
     - ``test=reset_core``, ``test=reset_axi_tap``
   * - R6
     - Blocking a set until its write was done served a hot line at one
       lookup in several cycles. A flag read by every core filled the
       replay queue and stopped all traffic.
     - medium
     - Forwarding in cycle 5 from the lookup in cycle 6, the write queue and
       the last pop, and of the PLRU bits from cycles 6 to 8. Sets never
       block.
     - pipeline model, ``test=hotline``
   * - R7
     - MBIST stopped or finished leaves march patterns in the entry macros,
       and an all-ones word decodes as a valid entry with all presence bits
       set.
     - medium
     - An invalidation sweep after each MBIST run. This fix is replaced by
       C4.
     - ``test=mbist``
   * - R8
     - The payload macro held the only copy of ``opcode``, ``txn_id`` and
       ``core_id`` under parity alone. A detected error could not restore
       the request, so its response went to the wrong transaction or was
       lost.
     - medium
     - Five Hamming check bits per payload correct a single error.
     - ``test=errors``
   * - R9
     - With VDD and VSS bumps alternating on the 50 um grid, each rail's
       bump serves 5,000 um2, and the top's share of 1.6% did not cover the
       drop from bumps to partition pins.
     - medium
     - Shares of 2.0% for the top and 0.4% for a partition, 2.4% at the
       measured power. Bumps are given to the analysis as pad footprints on
       the M9 straps.
     - ``signoff ir`` at both levels
   * - R10
     - The locked cell ceilings are twice the planned counts (52,000 and
       34,000), so with the tool's allowance of 1.5 times a bank at three
       times its estimate would pass.
     - medium
     - None. The planned counts are estimates that synthesis settings alone
       move by half, and the ceiling guards only against a runaway netlist.
       The planned sizes stay the project's own targets.
     - cell counts against 26,000, 17,000 and 121,000 at each synthesis,
       recorded in ``runs/`` and the README
   * - C1
     - A replayed request starved behind younger requests to its sub-bank.
       A stream kept the write queue full every other cycle, and the pick
       made one cycle ahead let the entry retry only in the busy cycles.
     - high
     - After a failed attempt the bank is held, and new port requests to it
       are queued until the held entry is granted. This fix is completed by
       M1.
     - pipeline model, ``test=collide``
   * - C2
     - A core reset that withdrew BVALID or RVALID broke AXI, which forbids
       dropping a valid before its handshake, and could hang the master.
     - high
     - BVALID and RVALID are cleared only by the AXI reset. The core reset
       closes AW, W and AR, and pending accesses end with SLVERR.
     - ``test=reset_core``
   * - C3
     - Handshake outputs gated by asynchronous reset pins race the
       neighbours' sampling edges.
     - high
     - No output is gated by a pin. Each port closes with a reset
       synchronised to its own clock, the logic behind it resets after the
       port has closed, and the port reopens after the logic has left reset.
       This replaces the raw-pin gating of R5.
     - ``test=reset_core``, ``test=reset_axi_tap``
   * - C4
     - Traffic that resumes after MBIST, or after a core reset, with an
       empty filter while the caches still hold lines loses coherence.
     - medium
     - The system must flush the tracked caches first. After MBIST the
       request ports stay closed until a core reset, which sweeps the
       filter. This replaces the sweep after MBIST of R7.
     - ``test=mbist``
   * - C5
     - The partition's write queues held their words in the band below the
       macros, so every column carried 256 write-data nets up to its two
       macros besides about 190 nets of the slice's own logic. The trial
       global route of the placed partition (run B3) overflowed by 4,911,
       all at the feet of the columns.
     - high
     - The queue keeps only set, macro and ``do_write``. The encoded word
       stays in slice k, in a slot of the same index beside the macros it
       is written to, and forwarding from the queue reads it there. The
       queue's timing and the top's copy of its occupancy are unchanged.
       Each slice holds four slots of 128 bits, 1,536 flip-flops more per
       partition.
     - all testbench runs; route of the partition (runs B5 onwards)
   * - M1
     - The hold of C1 kept only port requests off the held bank. The failed
       entry can be replayed only every other cycle, and the port requests
       queued behind the hold became younger replay entries of the same
       bank. They took each slot that freed while the held entry was not
       being replayed, so it failed again without bound. In the pipeline
       model, with one bank and two slots, two younger entries took the held
       bank within 13 cycles.
     - high
     - One hold per bank. While a bank is held, the replay pick takes no
       entry of that bank other than the held one, so only an entry picked
       before the hold was set can pass it once.
     - pipeline model (at most one grant to a held bank by another source),
       ``test=collide``
   * - M2
     - A core pair sends an EVICT of a line and then reads it again. The
       mesh stop puts both on the two ports in one cycle, the read is
       granted and the EVICT is queued. The EVICT then clears the pair's
       presence bit while the pair holds the line in S, which breaks
       inclusion.
     - high
     - A rule for the mesh stop (Interfaces, section System rules), which
       keeps one pair's requests for a line in separate cycles and in order.
       The filter keeps that order through the replay queue.
     - message model, with the mesh stop keeping the rule
