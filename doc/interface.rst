========================
Timberline-SF Interfaces
========================

``sf_top`` has four neighbours. The mesh stop sends requests on two
valid/ready ports, the home tracker takes responses from two credit-based
ports, a configuration master reaches the registers over AXI4-Lite, and the
test controller drives the TAP and the scan pins. Requests and responses run
on ``clk``, AXI4-Lite on ``axi_clk`` and the TAP on ``tap_tck``. This
document gives all ports and registers, the outcome wherever two requests
can meet on one address or resource, what each reset does at the ports, and
the rules that the neighbours must keep. The formats of the request and
response words, the opcodes and the pipeline are in the Timberline-SF Snoop
Filter Specification, sections Formats and Pipeline.


Top-level ports
===============

The ports are listed in the order of the module header. Budgets are the
delay allowed outside the block, as input or output delay, at the clock
named. The AXI4-Lite protection signals (AWPROT, ARPROT) are not ports.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 11 13 41

   * - Port
     - Dir
     - Width
     - Clock
     - Outside
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - 1.111 ns period
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low, synchronised inside
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - ``clk``
     - 445 ps
     - request valid
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - ``clk``
     - 445 ps
     - registered, independent of valid
   * - ``req0_data``, ``req1_data``
     - in
     - 60
     - ``clk``
     - 445 ps
     - request word
   * - ``rsp0_valid``, ``rsp1_valid``
     - out
     - 1
     - ``clk``
     - 500 ps
     - one response in each cycle in which it is high (no ready)
   * - ``rsp0_data``, ``rsp1_data``
     - out
     - 112
     - ``clk``
     - 500 ps
     - response word
   * - ``rsp0_credit``, ``rsp1_credit``
     - in
     - 1
     - ``clk``
     - 500 ps
     - one credit returned in each cycle in which it is high
   * - ``axi_clk``
     - in
     - 1
     -
     - 2.222 ns period
     - AXI4-Lite clock, ``clk`` divided by two
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     -
     - AXI reset, active low, synchronised inside
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - 890 ps
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - 890 ps
     - write address ready
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - 890 ps
     - write byte address of a 32-bit register, bits 1:0 ignored
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - 890 ps
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - 890 ps
     - write data ready
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - 890 ps
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - 890 ps
     - byte strobes, all four must be set
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - 890 ps
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - 890 ps
     - write response ready
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - 890 ps
     - 00 OKAY, 10 SLVERR
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - 890 ps
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - 890 ps
     - read address ready
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - 890 ps
     - read byte address of a 32-bit register, bits 1:0 ignored
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - 890 ps
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - 890 ps
     - read data ready
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - 890 ps
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - 890 ps
     - 00 OKAY, 10 SLVERR
   * - ``tap_tck``
     - in
     - 1
     -
     - 40 ns period
     - TAP clock, asynchronous to the others
   * - ``tap_tms``
     - in
     - 1
     - ``tap_tck``
     - 16 ns
     - TAP mode select
   * - ``tap_tdi``
     - in
     - 1
     - ``tap_tck``
     - 16 ns
     - TAP data in
   * - ``tap_trst_n``
     - in
     - 1
     - async
     -
     - TAP reset, active low
   * - ``tap_tdo``
     - out
     - 1
     - ``tap_tck`` fall
     - 16 ns
     - TAP data out, changes on the falling edge
   * - ``tap_tdo_en``
     - out
     - 1
     - ``tap_tck`` fall
     - 16 ns
     - high in Shift-IR and Shift-DR while ``tap_trst_n`` is high
   * - ``scan_mode``
     - in
     - 1
     - static
     - 4 ns
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - static
     - 4 ns
     - scan shift enable, test enable of the clock gates
   * - ``scan_in``
     - in
     - 63
     - ``clk``, ``axi_clk``
     - 4 ns
     - chain inputs (``TOP_SCAN_CHAINS``)
   * - ``scan_out``
     - out
     - 63
     - ``clk``, ``axi_clk``
     - 4 ns
     - chain outputs, 0 in the RTL, driven once the flow stitches the
       chains

In the ``shift`` mode all functional ports are also held to 40% of the
10 ns shift period, 4 ns.


Request ports
=============

A request is transferred at a rising edge of ``clk`` at which
``reqN_valid`` and ``reqN_ready`` are both high. ``reqN_ready`` is
registered and does not depend on ``reqN_valid``. It is high in cycle t+1
exactly when the block is open and at least six replay entries were free at
the start of cycle t. The two ports are independent, and each can transfer
one request every cycle.

The block is open after a core reset once all banks have finished their
sweeps, and it closes for a core reset and for MBIST.

Response ports
==============

A response occupies one cycle in which ``rspN_valid`` is high, and there is
no ready. Each response spends one credit of its port. The credit counter of
each port is 8 after reset, drops by one for each response sent and rises
by one for each cycle in which ``rspN_credit`` is high. ``rspN_credit`` is
registered at the pin before it is counted.

Without contention a response is on the pins in cycle 10, counting the
cycle of acceptance as cycle 0. Any response may leave on either port.
Response order is given in section Ordering and collisions.


AXI4-Lite slave
===============

The slave takes one access at a time. When it is idle, not in reset and not
closed by a core reset, it accepts a write when ``s_axi_awvalid`` and
``s_axi_wvalid`` are both high, raising ``s_axi_awready`` and
``s_axi_wready`` together for one cycle. Otherwise it accepts a read when
``s_axi_arvalid`` is high. A write and a read offered in the same cycle are
therefore served write first. ``s_axi_bvalid`` and ``s_axi_rvalid`` stay
high until the master takes the response, and only the AXI reset clears
them.

All registers are 32 bits wide. Address bits 1:0 are ignored. A write with
any ``s_axi_wstrb`` bit low is answered SLVERR and changes nothing. An
access to an unmapped address is answered SLVERR, a read returning 0 and a
write changing nothing. A write to SF_ID, STATUS or CAPABILITY is answered
OKAY and has no effect.

B or R is valid three ``axi_clk`` cycles after the access is accepted.
Counting the accepting cycle as cycle 0, ``s_axi_bvalid`` or
``s_axi_rvalid`` is high from cycle 3, and from cycle 1 for a write refused
for its strobes.


Registers
=========

Bits not listed read 0, except in ERR_INJECT. The counters are 32-bit and
saturate at 0xFFFF_FFFF. Any write to a counter clears it, and a write in
the same cycle as an increment clears it with the increment lost. The core
reset clears the counters and ERR_INJECT. The AXI reset does not touch the
registers.

.. list-table::
   :header-rows: 1
   :widths: 9 17 13 14 47

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - SF_ID
     - RO
     - 0x5346_0100
     - [31:0] identification
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0000
     - [0] open (rises after the sweep), [1] MBIST busy, [2] closed after
       MBIST (set when a run ends or stops, cleared by a core reset),
       [13:8] replay entries in use (registered, one cycle late)
   * - 0x008
     - ERR_INJECT
     - RW
     - 0x0000_0000
     - [1:0] entry bits to flip, [2] PLRU parity flip, [3] payload flip,
       [9:8] bank, [31] send
   * - 0x00C
     - CAPABILITY
     - RO
     - 0x0000_8820
     - [5:0] ``REPLAY_DEPTH`` (0x20 at 32 entries), [11:8]
       ``RSP_BUF_DEPTH`` (8), [15:12] ``RSP_CREDITS`` (8)
   * - 0x010
     - CE_COUNT
     - RO, write clears
     - 0
     - lookups that corrected an entry error, all banks
   * - 0x014
     - UE_COUNT
     - RO, write clears
     - 0
     - lookups that found an uncorrectable entry error
   * - 0x018
     - PLRU_ERR_COUNT
     - RO, write clears
     - 0
     - PLRU parity errors
   * - 0x01C
     - PAYLOAD_CE_COUNT
     - RO, write clears
     - 0
     - corrected replay payload errors
   * - 0x020
     - ILLEGAL_COUNT
     - RO, write clears
     - 0
     - responses with status 10, counted in the response port registers
   * - 0x024
     - LOOKUP_COUNT
     - RO, write clears
     - 0
     - responses sent on both ports, counted in the response port
       registers
   * - 0x028
     - REPLAY_COUNT
     - RO, write clears
     - 0
     - requests enqueued in the replay queue, counted one cycle after the
       enqueue

CE_COUNT, UE_COUNT and PLRU_ERR_COUNT add the error events of all four
banks, up to four in a cycle. What raises an event is given in the
Specification, section Error protection. PAYLOAD_CE_COUNT counts a corrected
payload once, when its entry is granted, so an attempt that fails and reads
the word again does not count it twice. ILLEGAL_COUNT and LOOKUP_COUNT count
at most two responses in a cycle.

A write to ERR_INJECT with bit 31 set sends one injection with the fields of
that write and does not change the value read back. A read of ERR_INJECT
returns bits 30:0 of the last value written with bit 31 clear, unlisted bits
included, and 0 in bit 31. For example, after a write of 0x7FFF_FCF0 it
reads 0x7FFF_FCF0.

The entry flip goes to the bank in bits 9:8 and flips entry bit 0, bit 1 or
both of way 2k in that bank's next macro write with ``do_write`` set, k
being the macro written. When both sub-banks of the bank write in the same
cycle, the flip goes to sub-bank 0. The PLRU flip goes to the same bank and
inverts the parity bit of its next PLRU write by a lookup. The invalidation
sweep also writes the PLRU macros, but a PLRU flip sent during the sweep
waits for the first lookup that writes the PLRU. The payload flip inverts
bit 0 of the payload of the next request enqueued in the replay queue, port
0's when both ports enqueue in that cycle.

Each injection waits until it is applied, and each bank keeps its own
waiting entry flip and PLRU flip. A second injection that arrives while one
of the same kind is waiting for the same bank is ORed into it, as is a
second payload flip, and a core reset discards a waiting injection. For
example, writing 0x8000_0203 makes the next entry write of bank 2
uncorrectable, and writing 0x8000_0008 gives one corrected payload error.


TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0101, and after a TAP reset the instruction is IDCODE. Data registers
shift least significant bit first. ``tap_tdo`` and ``tap_tdo_en`` change on
the falling edge of ``tap_tck``. The TAP is not scanned.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 56

   * - IR
     - Instruction
     - DR bits
     - Data register
   * - 0001
     - IDCODE
     - 32
     - 0x1534_6001 (version 1, part 0x5346, manufacturer 0)
   * - 1000
     - MBIST_CTRL
     - 1
     - run bit, captures the current value and is updated at Update-DR
   * - 1001
     - MBIST_STATUS
     - 60
     - MBIST status, captured at Capture-DR (table below)
   * - 1111 and all others
     - BYPASS
     - 1
     - captures 0

.. list-table:: MBIST_STATUS fields
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 0
     - busy
     - a run is in progress (drain or march)
   * - 1
     - done
     - the last run finished
   * - 2
     - fail
     - some macro failed in the last run
   * - 42:3
     - bank fail map
     - bit 3 + 10b + j for bank b, where j = 0 to 3 are the entry macros 0 to
       3 of sub-bank 0, j = 4 to 7 those of sub-bank 1, j = 8 the PLRU
       macro of sub-bank 0 and j = 9 that of sub-bank 1
   * - 43
     - payload fail
     - the replay payload macro failed
   * - 59:44
     - cycles
     - core cycles from the start to done, saturating at 65,535

A rising edge of the run bit starts a run whenever the controller is not
busy, also while the block is closed after an earlier run, and a falling
edge while busy stops it. A rising edge while ``rst_n`` is low leaves no run
after the reset. A stopped run leaves busy, done and fail at 0, the fail map
as it stood at the stop, and the cycles up to the stop. Test-Logic-Reset
clears the run bit.

The run bit reaches the core through a synchroniser. Edges that leave the
synchroniser while ``scan_mode`` is 1 are ignored, so a run bit that is
already high when ``scan_mode`` falls is no edge and starts no run. The
status fields cross into the ``tap_tck`` domain through a synchroniser per
bit, and the core reset clears them.


Partition ports
===============

These are the ports of ``sf_bank`` in the order of its module header. All
run on ``clk``. Budgets are outside the partition, and the minimum delay
outside is 0 ns on all ports. All inputs are registered right after the
pin except ``rst_n``, ``cfg_bank_id`` and ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 14 53

   * - Port
     - Dir
     - Width
     - Outside
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - 0.555 ns
     - synchronous reset, active low, from the top's reset pipeline
   * - ``req_valid``
     - in
     - 1
     - 0.778 ns
     - a lookup this cycle
   * - ``req_sub``
     - in
     - 1
     - 0.778 ns
     - sub-bank
   * - ``req_set``
     - in
     - 8
     - 0.778 ns
     - set
   * - ``req_tag``
     - in
     - 31
     - 0.778 ns
     - tag
   * - ``req_opcode``
     - in
     - 4
     - 0.778 ns
     - opcode
   * - ``req_txn_id``
     - in
     - 8
     - 0.778 ns
     - transaction number
   * - ``req_core_id``
     - in
     - 6
     - 0.778 ns
     - requesting core
   * - ``rsp_valid``
     - out
     - 1
     - 0.778 ns
     - registered, five cycles after ``req_valid``
   * - ``rsp_data``
     - out
     - 112
     - 0.778 ns
     - registered response word, victim address rebuilt with
       ``cfg_bank_id``
   * - ``err_ce``
     - out
     - 1
     - 0.778 ns
     - one-cycle event, a lookup corrected an entry error
   * - ``err_ue``
     - out
     - 1
     - 0.778 ns
     - one-cycle event, a lookup found an uncorrectable entry error
   * - ``err_plru``
     - out
     - 1
     - 0.778 ns
     - one-cycle event, a PLRU parity error
   * - ``cfg_bank_id``
     - in
     - 2
     - static
     - bank number, tied per instance at the top
   * - ``cfg_inject_valid``
     - in
     - 1
     - 0.778 ns
     - one-cycle pulse that sends an injection
   * - ``cfg_inject_entry``
     - in
     - 2
     - 0.778 ns
     - entry bits 0 and 1 to flip in way 2k of the next macro write with
       ``do_write``
   * - ``cfg_inject_plru``
     - in
     - 1
     - 0.778 ns
     - flip the parity bit of the next PLRU write by a lookup
   * - ``cfg_init_done``
     - out
     - 1
     - 0.778 ns
     - registered, high once the sweep after reset has finished
   * - ``bist_mode``
     - in
     - 1
     - 0.778 ns
     - the wrappers take the macro pins from BIST
   * - ``bist_valid``
     - in
     - 1
     - 0.778 ns
     - a BIST operation this cycle
   * - ``bist_write``
     - in
     - 1
     - 0.778 ns
     - 1 write, 0 read
   * - ``bist_addr``
     - in
     - 8
     - 0.778 ns
     - address (the PLRU macros take only 0 to 127)
   * - ``bist_value``
     - in
     - 1
     - 0.778 ns
     - background, all data bits equal to it
   * - ``bist_clear``
     - in
     - 1
     - 0.778 ns
     - clears the sticky fail bits
   * - ``bist_fail``
     - out
     - 10
     - 0.778 ns
     - registered sticky fail bits, [3:0] entry macros 0 to 3 of sub-bank
       0, [7:4] of sub-bank 1, [8] PLRU of sub-bank 0, [9] PLRU of sub-bank 1
   * - ``scan_en``
     - in
     - 1
     - 4 ns
     - test enable of the clock gates
   * - ``scan_in``
     - in
     - 5
     - 4 ns
     - chain inputs (``BANK_SCAN_CHAINS``)
   * - ``scan_out``
     - out
     - 5
     - 4 ns
     - chain outputs, 0 in the RTL

A BIST operation on the ``bist_*`` pins in cycle c is registered at the end
of c, reaches the macro pins in cycle c+1, and its read data is compared in
cycle c+2.


Ordering and collisions
=======================

A lookup is *outstanding* from the cycle in which it is accepted until its
response is on the pins. A request is *queued* while it holds a replay
entry, and *in flight* from its grant until its response arrives at the
top. Same-line requests are always answered in acceptance order, except
two that are accepted in the same cycle on the two ports, which may be
answered in either order. Whatever the order, each response equals the
result of applying the requests to the filter one at a time in the order in
which their bank answers them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requests accepted in one cycle for different banks
     - Each is granted in the next cycle unless the replay entry of that
       cycle takes its bank, its bank lacks a response slot or write queue
       room, its bank is held or closed by the starvation guard, or its line
       is queued. The order of their responses is free.
   * - Two requests accepted in one cycle for one bank, different lines
     - At most one is granted, chosen by the bank's priority bit
       (Specification, section Grants). The other is queued. Either order
       of responses is correct.
   * - Two requests accepted in one cycle for one line
     - As above. The bank answers them one after the other, and the second
       sees the first's update. If both are queued, port 0's goes first.
       Either order is correct, because the two come from different core
       pairs (section System rules).
   * - New request for a queued line
     - Queued behind every older queued request of that line, including one
       being replayed in that cycle. Answered after them.
   * - New request for a line granted earlier and not yet answered
     - Not held back. It can be granted in the next cycle, and the bank
       forwards any update not yet written to the macros, so it sees the
       line as updated by the earlier lookup. Answered after it.
   * - Replay entry and new requests for one bank
     - The replay entry takes the bank when the bank has a slot and write
       queue room. New requests to that bank are queued. New requests to
       other banks are not affected.
   * - Failed replay attempt
     - The entry stays queued and its bank is held until that entry is
       granted. Meanwhile each new request to that bank is queued, and no
       other replay entry of the bank is picked (Specification, section
       Hold rule).
   * - Several queued requests for one line
     - Replayed in acceptance order. A failed attempt of the older one never
       lets a younger one of that line go first.
   * - Both port requests queued in one cycle
     - Both are kept (one payload word holds the pair). Port 0's is the
       older, and REPLAY_COUNT rises by 2.
   * - Replay queue nearly full
     - When fewer than six entries are free at the start of a cycle,
       ``reqN_ready`` is low in the next cycle. Every accepted request is
       answered.
   * - No credit on one port
     - Responses leave on the other port.
   * - No credit on either port
     - Responses wait in the buffers. A bank with eight responses
       outstanding (buffered or in flight) takes no grant, its requests
       queue, and ready falls as the queue fills. Nothing is lost. A credit
       returned in cycle x can carry a response on the pins in cycle x+3 at
       the earliest.
   * - Credits returned beyond the count
     - The counter saturates at 8, and the surplus is lost. This is a
       protocol error of the tracker.
   * - Responses of one bank
     - Leave in the order in which the bank was granted the lookups, at
       most one per cycle, on either port. Two responses of one bank never
       appear in the same cycle.
   * - Responses of different banks
     - Order free. Two can appear in one cycle, one on each port. Port 0 is
       served first, and each port takes the bank with the fullest buffer
       (Specification, section Arbitration).
   * - Illegal request
     - Ordered and answered like any request, with status 10 and no change.
       It takes a response slot but no write queue room.
   * - Lookup of a set with an uncorrectable way
     - Status 01 and no change. The set keeps answering 01 until a core
       reset, since no lookup of it writes.
   * - AXI write and read offered together
     - The write is taken first.
   * - AXI write to a counter in the cycle of an increment
     - The counter is cleared, and the increment is lost.
   * - AXI access and core reset
     - See section Resets.
   * - MBIST start during traffic
     - The request ports close a few cycles after the run bit is set.
       Every request accepted before then is answered, which needs credits.
       The march starts once the block is drained. AXI stays open. After the
       run, finished or stopped, the request ports stay closed until a core
       reset, with STATUS showing closed after MBIST.
   * - Error injection during traffic
     - Applied to the next write or enqueue that qualifies (section
       Registers), whatever set or entry that is.


Resets
======

Each reset can be asserted alone, in mid-traffic. Clocks keep running
through all resets.

Core reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Where
     - Outcome
   * - Request ports
     - ``reqN_ready`` is low from the third rising edge of ``clk`` after
       ``rst_n`` falls (the fourth if the fall comes too close to an edge
       for the synchroniser to take it). A request accepted before then
       gets a response only if that response leaves before the core logic
       resets (row Response ports). After ``rst_n`` rises, ready stays low
       while the banks leave reset and sweep. It is high from the 263rd
       rising edge of ``clk`` after ``rst_n`` rises (the 264th if the rise
       comes too close to an edge). A request offered in the first cycle
       after release waits for ready.
   * - Response ports
     - Responses continue until the core logic resets, ``RESET_STAGES``
       (3) cycles after the ports closed. From then on ``rspN_valid`` is
       low, ``rspN_credit`` is ignored and each credit counter is 8 until
       the logic leaves reset.
   * - AXI4-Lite
     - AW, W and AR ready are low from the first ``axi_clk`` edge that sees
       the close. An access already accepted and waiting for the register
       block ends with SLVERR, a read returning 0, and a write so ended may
       or may not have been done. A write or read response already valid
       stays valid until taken. The close lasts until the core logic has
       left reset, and the channels accept again after that.
   * - TAP and MBIST
     - The TAP keeps running. A running MBIST is abandoned and its status
       cleared. A run bit left high does not start a new run.
   * - State
     - Lookups in flight, the replay queue, the response buffers, the
       counters, ERR_INJECT and pending injections are discarded. All
       entries are swept to invalid.

AXI reset alone
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Where
     - Outcome
   * - AXI4-Lite
     - ``s_axi_bvalid``, ``s_axi_rvalid`` and all readies are low from the
       third ``axi_clk`` edge after ``s_axi_aresetn`` falls, because the
       synchroniser takes two edges (the fourth if the fall comes too close
       to an edge). They stay low until the synchronised reset ends, two
       edges after release. An access offered from the first cycle after
       release is then accepted. An access pending when the slave is
       cleared gets no response. It is done if it had already been handed to
       the register block, and not otherwise.
   * - Everything else
     - No effect. Lookups, registers, counters, the TAP and MBIST go on.

TAP reset alone
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Where
     - Outcome
   * - TAP
     - Test-Logic-Reset, instruction IDCODE, run bit 0, ``tap_tdo_en`` low
       while ``tap_trst_n`` is low.
   * - MBIST
     - A running MBIST stops, and the block stays closed until a core
       reset. The status is kept and can be read once the TAP is back.
   * - Everything else
     - No effect.


System rules
============

The neighbours must keep these rules. The block does not check them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Reason
   * - ``txn_id`` is unique among the outstanding lookups of both ports.
     - Responses may leave on either port and, across banks, in any order.
   * - The mesh stop never presents two requests of one core pair for one
       line in the same cycle, and it presents the requests of a pair for a
       line in the order in which the pair sent them.
     - Two requests accepted in one cycle may be answered in either order.
       If a pair's EVICT of a line and its new read of that line came in one
       cycle, the read could be served first, and the EVICT would then clear
       the presence bit of a pair that holds the line (Design Review, M2).
   * - The tracker returns one credit per response received, at most one per
       cycle on each port, and never more than 8 outstanding on a port.
     - A surplus credit lets the block send a response that the tracker
       cannot take.
   * - The tracked caches are flushed, or the tracker is reset with the
       block, before a core reset or an MBIST run.
     - The filter forgets every line.
   * - After MBIST, a core reset is applied before traffic resumes.
     - The request ports stay closed until then.
   * - The tracker treats every outstanding lookup as ended by a core reset
       and returns no credit afterwards for a response received before it.
     - Those lookups get no response, and a stale credit would be counted
       twice.
   * - ``rst_n`` is held low for at least 16 ``clk`` cycles and
       ``s_axi_aresetn`` for at least 16 ``axi_clk`` cycles, with the clock
       running.
     - The resets are synchronous inside and pass a synchroniser and a
       pipeline.
   * - ``axi_clk`` is ``clk`` divided by two, with its rising edges on every
       second rising edge of ``clk`` at the pins.
     - The two are timed as synchronous and cross without synchronisers.
   * - ``scan_mode`` and ``scan_en`` are 0 in functional operation and
       during MBIST.
     - Scan mode masks the edges of the MBIST run bit, and scan enable
       turns the registers into shift stages.
