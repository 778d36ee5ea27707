========================================
Timberline-SF Snoop Filter Specification
========================================

Timberline-SF is the snoop filter of one home slice in a 48-core server
mesh. For every line homed at the slice that a core may hold, it keeps the
line's state and a presence vector with one bit for each of the 24 core
pairs. Requests arrive from the mesh stop on the north edge, up to two per
cycle. For each one the filter answers on the south edge, to the home
tracker, with what it found and, when a new line displaces an old one, with
the victim that the tracker must back-invalidate. The block is built in
ASAP7 for a 1.111 ns core clock (900 MHz).

The design has one top level, ``sf_top``, and four instances of one hardened
partition, ``sf_bank`` (``u_bank0`` to ``u_bank3`` from west to east). The
top level registers the requests of its two ports, hashes each line address
to a bank and steers it through a crossbar with three inputs (the two ports
and the replay queue) and four outputs. A request that cannot go to its
bank in that cycle waits in the replay queue. Each bank holds two
sub-banks of 256 sets by eight ways. It reads a set, corrects it, compares
the tags, updates state and presence, picks a victim and returns a response.
The top keeps the responses in one buffer per bank and sends them on two
response ports under credit control. An AXI4-Lite slave reaches the
configuration and error counters, and an IEEE 1149.1 TAP starts and reads
the memory BIST.

Without contention a request accepted in cycle 0 has its response on the
pins in cycle 10. With 32 replay entries the block takes two requests per
cycle on uniform traffic, except on the few cycles in a million in which
ready falls (see section Verification).


Structure
=========

The sizes below are parameters of the package ``sf_pkg``. ``REPLAY_DEPTH``
is a parameter of ``sf_top`` and may be set from 16 to 32.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Parameter
     - Value
     - Meaning
   * - ``NUM_BANKS``
     - 4
     - banks, ``u_bank0`` to ``u_bank3`` from west to east
   * - ``REPLAY_DEPTH``
     - 32
     - replay queue entries (16 to 32 allowed)
   * - ``RSP_BUF_DEPTH``
     - 8
     - response buffer entries per bank, at the top
   * - ``RSP_CREDITS``
     - 8
     - credits of each response port after reset
   * - ``READY_FREE_MIN``
     - 6
     - free replay entries needed to keep ready high
   * - ``WQ_DEPTH``
     - 2
     - write queue entries per sub-bank
   * - ``RESET_STAGES``
     - 3
     - core reset pipeline stages after the synchroniser
   * - ``BANK_SCAN_CHAINS``
     - 10
     - scan chains of one ``sf_bank`` (set at first synthesis)
   * - ``TOP_SCAN_CHAINS``
     - 63
     - width of ``scan_in`` and ``scan_out`` at ``sf_top`` (set at first
       synthesis)
   * - ``IDCODE``
     - 0x1534_6001
     - TAP identification code
   * - ``SF_ID``
     - 0x5346_0100
     - value of the SF_ID register

The block holds 41 macros, each behind a wrapper that carries its MBIST
multiplexers (``sf_entry_ram``, ``sf_plru_ram`` and ``sf_payload_ram``).

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 52

   * - Macro
     - Per bank
     - In all
     - Contents
   * - ``fakeram_256x128`` (single port)
     - 8
     - 32
     - entries, four per sub-bank, two ways per word, address = set
   * - ``fakeregfile_128x64`` (1R1W)
     - 2
     - 8
     - tree PLRU bits, one per sub-bank, two sets per word
   * - ``fakeregfile_32x46`` (1R1W)
     - at the top
     - 1
     - replay payload, two payloads per word

Both clock pins of the 1R1W macros are driven by ``clk``.


Formats
=======

Request
-------

A request is 60 bits. The line address is bits 47:6 of the physical
address, since lines are 64 bytes.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 41:0
     - ``line_addr``
     - physical address bits 47:6
   * - 45:42
     - ``opcode``
     - operation (see Opcodes)
   * - 53:46
     - ``txn_id``
     - transaction number, returned in the response
   * - 59:54
     - ``core_id``
     - requesting core, 0 to 47

The core pair is ``core_id[5:1]`` (0 to 23). The address splits as follows:

* ``sub = line_addr[0]`` selects the sub-bank, so neighbouring lines
  alternate between sub-banks.
* ``set = line_addr[8:1]`` selects one of 256 sets.
* ``tag = line_addr[41:11]`` is 31 bits.
* ``bank = line_addr[10:9] XOR fold(tag)``.

``fold(tag)`` is the XOR of the sixteen two-bit groups of ``{1'b0, tag}``.
The last group is ``{1'b0, tag[30]}`` because tag bit 31 does not exist.
The fold spreads strided address patterns over the four banks. Because the
bank and the tag are both known in the bank, the address bits that the hash
consumed are recovered as ``line_addr[10:9] = bank XOR fold(tag)``. This
is how a bank rebuilds the full line address of a victim (its bank number
comes in on ``cfg_bank_id``).

For example, physical address 0x1234_5678_9AC0 gives line address
0x48_D159_E26B. Its sub-bank is 1, its set is 0x35 and its tag is
0x091A_2B3C. The tag's groups, from bit 0 upwards, are 0, 3, 3, 0, 3, 2, 2,
0, 2, 2, 1, 0, 1, 2, 0 and 0, whose XOR is 1. With ``line_addr[10:9]`` = 1
the line goes to bank 0. Bank 0 recovers 0 XOR 1 = 1 for bits 10:9.

Opcodes
-------

In the table, ``pair`` stands for the one-hot presence bit of
``core_id[5:1]``.

.. list-table::
   :header-rows: 1
   :widths: 8 18 40 34

   * - Code
     - Name
     - Hit
     - Miss
   * - 0
     - LOOKUP
     - no change
     - no change
   * - 1
     - READ_SHARED
     - presence \|= pair, state = S
     - allocate with the tag, state S, presence = pair
   * - 2
     - READ_UNIQUE
     - presence = pair, state = E
     - allocate with the tag, state E, presence = pair
   * - 3
     - EVICT
     - presence &= ~pair, and state = I if presence becomes 0
     - no change
   * - 4
     - INVALIDATE
     - state = I, presence = 0
     - no change
   * - 5 to 15
     - illegal
     - no change
     - no change

A request is illegal when its opcode is 5 to 15 or its ``core_id`` is above
47. It is answered with status 10 and changes nothing. A legal request with
opcode 1 to 4 is *write-type*. Only READ_SHARED and READ_UNIQUE update the
PLRU bits, by touching the way that hit or was allocated.

The state field is 00 for I (invalid), 01 for S (shared) and 10 for E
(exclusive). The value 11 is never written, and a way that holds 11 after
correction is treated as invalid. A way *hits* when its state is not I,
after correction and forwarding, and its tag equals the request's tag. The
design never allocates a second copy of a line, so at most one way can hit.
Should several hit, the lowest-numbered one is taken.

On an allocating miss the victim is the lowest-numbered invalid way, or the
PLRU way when every way is valid. When the victim was valid, the response
reports it with victim valid = 1. After an EVICT that clears the last
presence bit, or after an INVALIDATE, the way holds state I and presence 0
and keeps its tag.

Entry
-----

Each way is one 64-bit entry.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 30:0
     - ``tag``
     - ``line_addr[41:11]``
   * - 32:31
     - ``state``
     - I, S or E
   * - 56:33
     - ``presence``
     - bit i set when core pair i may hold the line
   * - 63:57
     - ``check``
     - SEC-DED check bits

The macro word at address ``set`` of macro k (k = 0 to 3) of a sub-bank
holds way 2k in bits 63:0 and way 2k+1 in bits 127:64. One read of the four
macros of a sub-bank returns the whole set.

SEC-DED (64,57)
---------------

The 57 data bits ``d[56:0]`` are ``entry[56:0]``. They are placed in a
Hamming codeword with positions 1 to 63. The check bits sit at positions 1,
2, 4, 8, 16 and 32, and the data bits fill the other positions in ascending
order, ``d[0]`` at position 3 and ``d[56]`` at position 63. Check bit j
(j = 0 to 5) is the XOR of the data bits whose positions have bit j set.
``check[6]`` is the XOR of ``d[56:0]`` and ``check[5:0]``, the overall
parity.

The decoder forms the syndrome ``s[5:0]`` as the recomputed ``check[5:0]``
XOR the stored one, and ``p`` as the XOR of all 64 stored bits.

* With ``p`` = 1 there is a single error at position ``s``, which is
  corrected. ``s`` = 0 means the error is in ``check[6]``.
* With ``p`` = 0 and ``s`` not 0 there is a double error, which cannot be
  corrected.
* With ``p`` = 0 and ``s`` = 0 the word is clean. An all-zero word is a
  clean invalid entry.

For example, a flip of ``d[0]`` alone gives ``s`` = 3 and ``p`` = 1, and
position 3 is corrected. Flips of ``d[0]`` and ``d[1]`` (positions 3 and 5)
give ``s`` = 3 XOR 5 = 6 and ``p`` = 0, an uncorrectable entry. These are
the two flips that error injection makes.

PLRU bits
---------

Each set has a PLRU byte in the ``fakeregfile_128x64`` of its sub-bank, at
address ``set[7:1]``. Even sets use bits 7:0 of the word and odd sets bits
39:32. The other bits are written 0 and never used, and each write is
masked to the bits of its own set. Bits 6:0 of the byte are the tree bits
t0 to t6, and bit 7 is their parity (the XOR of t6 to t0).

Node 0 is the root, and node n has children 2n+1 (left, lower ways) and
2n+2. The leaves are ways 0 to 7 in order. To find the PLRU way we start at
node 0 and go left where t[n] = 0 and right where t[n] = 1. The first step
gives way bit 2. To touch way w we set each node on its path to point away
from it, t[n] = 1 where w goes left and t[n] = 0 where it goes right.

For example, touching way 5 (binary 101) sets t0 = 0 (way 5 is right of the
root), t2 = 1 (left at node 2) and t5 = 0 (right at node 5). A later
victim search then goes left at the root, towards ways 0 to 3.

A lookup that reads a byte with a parity mismatch uses all-zero tree bits
(the error is counted as given in section Error protection). The next
touch writes new bits with correct parity.

Response
--------

A response is 112 bits.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``txn_id``
     - from the request
   * - 13:8
     - ``core_id``
     - from the request
   * - 15:14
     - ``status``
     - 00 OK, 01 uncorrectable entry error, 10 illegal request (11 unused)
   * - 16
     - ``hit``
     - a way hit
   * - 18:17
     - ``state``
     - state found, before the update (0 on a miss)
   * - 42:19
     - ``presence``
     - presence found, before the update (0 on a miss)
   * - 43
     - ``victim_valid``
     - a valid line was displaced
   * - 85:44
     - ``victim_line_addr``
     - line address of the victim (0 when not valid)
   * - 109:86
     - ``victim_presence``
     - presence of the victim (0 when not valid)
   * - 111:110
     - ``victim_state``
     - state of the victim (0 when not valid)

With status 01 or 10 all fields other than ``txn_id``, ``core_id`` and
``status`` is 0.

Replay payload
--------------

The replay queue keeps each entry's address in flip-flops and its other
request fields in the ``fakeregfile_32x46``. A payload is 18 data bits,
``p[17:0] = {core_id, txn_id, opcode}`` with the opcode in ``p[3:0]``,
protected by a Hamming (23,18) code that corrects one error. The check bits
sit at positions 1, 2, 4, 8 and 16 and the data bits fill the other
positions 3 to 23 in ascending order. A stored half holds ``p`` in bits
17:0 and ``check[4:0]`` in bits 22:18. Each 46-bit word holds two halves,
half 0 in bits 22:0 and half 1 in bits 45:23.

On read, a syndrome that is not 0 and names a position from 1 to 23 flips
the bit at that position, which is a corrected payload error. A double
error is not detected.


Pipeline
========

Cycle 0 is the cycle in which a request is accepted (valid and ready both
high). The table shows a lookup that meets no contention.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Cycle
     - Where
     - Work
   * - 0
     - top
     - The request is hashed to its bank on the way in and captured with the
       bank number in its port register at the end of the cycle.
   * - 1
     - top
     - Compare with all valid replay addresses, arbitrate, and either load
       the crossbar output register of the bank or enqueue.
   * - 2
     - wire
     - The crossbar register drives the bank's ``req_*`` pins. The bank's
       input register captures at the end of the cycle.
   * - 3
     - bank
     - The set address goes to the four entry macros of the sub-bank and to
       its PLRU macro, which capture it at the end of the cycle.
   * - 4
     - bank
     - Macro read data, sub-bank read multiplexer and eight SEC-DED
       correctors, registered.
   * - 5
     - bank
     - Forwarding, eight tag compares, hit way, victim, new state and
       presence, registered.
   * - 6
     - bank
     - Push to the write queue (write-type), PLRU write (READ_SHARED and
       READ_UNIQUE), response output register.
   * - 7
     - wire
     - The bank's ``rsp_*`` pins drive the top's arrival register of that
       bank.
   * - 8
     - top
     - The arrival register is written into the bank's response buffer.
   * - 9
     - top
     - Four-to-two arbitration with credits over the buffer heads, response
       port register.
   * - 10
     - pins
     - ``rspN_valid`` and ``rspN_data``.

At the ``sf_bank`` boundary a request that is on ``req_*`` in cycle c has
its response on ``rsp_*`` in cycle c+5, and all banks have the same
latency. Nothing after the grant stalls. The Statement of Work, section 4,
allows 11 cycles from request port to response port, so we are one cycle
inside the limit.

As an example, port 0 accepts a READ_SHARED from core 6 (pair 3) for line
0x48_D159_E26B in cycle 0, and the hash gives bank 0. In cycle 1 no replay
entry holds this line, bank 0 has response slots and room in the write queue
of its sub-bank 1, bank 0 is not held or closed by the starvation guard, and
neither the replay queue nor port 1 has a request for bank 0, so the request
is granted. In cycle 2 the request crosses ``u_bank1`` to ``u_bank0``. In
cycle 3 the bank sends set 0x35 to the four entry macros of sub-bank 1 and
address 0x1A to its PLRU macro (an odd set, so bits 39:32). In cycle 4 the
eight ways are corrected. Suppose way 5 holds the tag with state S and
presence 0x00_0001 (pair 0). In cycle 5 way 5 hits, the new presence is
0x00_0009 and the state stays S. In cycle 6 the new word of macro 2 (ways 4
and 5) is pushed to the write queue, the PLRU byte with way 5 touched is
written, and the response register holds hit = 1, state 01 and presence
0x00_0001. The response reaches the top in cycle 7, the buffer of bank 0 in
cycle 8, and wins port 0 in cycle 9. It is on the pins in cycle 10. The
queued word is written to macro 2 at address 0x35 in the first later cycle
in which sub-bank 1 of bank 0 has no read.


Scheduling at the top
=====================

Grants
------

In cycle 1 up to three sources compete for the four banks. They are the
replay entry chosen in the previous cycle (R) and the two port registers
(P0, P1). Each source has a bank b, a sub-bank s and a flag w that says
whether it is write-type. A bank can take one request per cycle, and it can
take it only when ``bank_ok(b,s)`` holds:

* ``slot_free[b]`` is above 0. This counts the free response slots of bank
  b. It resets to 8, drops by one for each grant to bank b, and rises by one
  when a response of bank b wins arbitration in cycle 9. It is registered, so
  a slot freed in one cycle can be granted from the next.
* ``wq_ok(b,s)`` holds (see Write queue).

For each bank b, R is granted first when it targets b and ``bank_ok``
holds. Otherwise the bank goes to one of the port requests that target it
and are eligible. A port request is eligible when ``bank_ok`` holds, when
its line address matches no valid replay entry (all ``REPLAY_DEPTH``
entries are compared, R included), when bank b is not held (see Hold rule)
and when the starvation guard has not closed bank b. When both port requests
are eligible for bank b, ``prio[b]`` names the winner. ``prio[b]`` flips in
every cycle in which both are eligible for bank b, also when R takes the
bank.

A port request that is not granted is enqueued, which is always possible
(see Ready). When both port requests are enqueued in one cycle, P0 is the
older.

The crossbar output register of each bank holds valid, sub, set, tag,
opcode, ``txn_id`` and ``core_id``.

Replay queue
------------

Each entry keeps its line address, bank, write-type flag, payload word index
and half, and the index of its predecessor in flip-flops that are clocked
only when the entry is allocated. P0 always takes the lowest free entry and
P1 the next lowest, also when only one of them is enqueued, so the entry
input multiplexers are steered from registers alone. An age matrix orders
the entries.

Requests for one line must leave the queue in acceptance order. Each entry
records as its predecessor the youngest queued entry of its line at the time
it was enqueued, and a waiting flag says that the predecessor is still
queued. The flag clears when the predecessor is granted. A tail flag marks
the youngest queued entry of each line, so the address compare of a port
request, masked with the tail flags, names its predecessor directly. A port
request that matches a queued entry is always enqueued, so the tail flag
moves to the new entry as soon as the match is seen. When P0 and P1 carry
the same line and P0 is enqueued, P0's new entry is P1's predecessor.
Because the entries of one line leave in order, an entry has a queued
predecessor when, and only when, an older entry of its line is queued. This
gives the same order as a full dependency matrix between all entries, with
one index per entry instead.

The replay pick is made one cycle ahead, because the payload macro needs a
cycle to read. In cycle t the pick for cycle t+1 chooses among the
*candidates*, the valid entries that

* are not waiting for a predecessor,
* are not the entry being replayed in cycle t,
* were not enqueued in cycle t-1, and
* do not belong to a held bank, unless they hold it.

It takes the oldest candidate whose bank has at least two free response
slots, and the oldest candidate of all when there is none. Because a bank
takes at most one grant in cycle t, an entry picked with two free slots
still finds one when it is replayed. With the oldest candidate alone, an
entry could be picked for a bank without a free slot, and each failed
attempt costs a replay cycle and sets a hold.

The pick reads the entry's payload word in cycle t, and in cycle t+1 the
corrected half goes to the crossbar. The entry's bank, sub-bank and
write-type flag are loaded into flip-flops at the pick, so that the grant in
cycle 1 does not wait for a 32-way multiplexer. Its line address comes from
the entry's flip-flops.

A new entry writes its age bits and waiting flag one cycle after its
allocation, which keeps the fan-out of the enqueue decision out of cycle 1.
This is why it cannot be picked in the cycle after its enqueue.

The pick must skip the entry being replayed, because whether that entry is
granted is not known when the next pick is made. This puts order at risk.
If entries E1 and E2 hold the same line and E1 is being replayed, the next
oldest entry could be E2, which would overtake E1 should E1 fail. E2 waits
for its predecessor E1 until E1 is granted, so a failed attempt costs a
cycle and never reorders a line.

Each enqueue operation, one or two requests in a cycle, takes one free
payload word (a word is free when neither half is in use) and writes all 46
bits with P0's payload in half 0 and P1's in half 1, also when only one of
them is enqueued. Only the write enable and an injected flip depend on the
grant. An entry records its word and its half (its port). Because a single
enqueue also takes a whole word, the words in use never exceed the entries
in use. With at least two entries free at every enqueue, at most 30 of the
32 words are in use, so a pair always finds a word.

Hold rule
---------

A replay entry that is not granted has failed its attempt. It stays queued,
and if its bank is not already held, the bank becomes *held* by that entry
until the entry is granted. The banks are held separately, with a held flag
per bank and a holder flag on the entry. While a bank is held, new port
requests to it are not eligible and are enqueued, and the pick takes no
entry of that bank other than the holder. A failed attempt by another entry
of a held bank leaves the hold where it is. Only the entry picked in the
cycle of the first failure can make such an attempt.

Without the hold, a replayed request could starve. The pick never takes the
entry being replayed, so a failed entry can try again only every other
cycle. A stream of new requests to the same sub-bank that fills the write
queue every other cycle can then make each of its attempts fall in a busy
cycle. Holding the bank against port requests alone is not enough. Those
requests are enqueued instead, and as younger replay entries of the bank
they take the other cycles and keep the slots or the write queue full in the
cycles in which the held entry is replayed (Design Review, M1). With the
pick restricted as well, nothing but the held entry reads the bank. It takes
the first slot that frees, and its write queue drains.

Starvation guard
----------------

The pick passes over the entries of a bank with fewer than two free slots,
and a stream of port requests could keep such a bank short of slots for
good. Each bank therefore counts the cycles in which it has a candidate
and fewer than two free slots. The count clears when the bank has no
candidate left or one of its replay entries is granted. When it reaches 16,
the bank is closed to port requests, as under a hold, until one of its
replay entries is granted or it has no candidate left.

Ready
-----

``reqN_ready`` is registered. It is high in cycle t+1 when the block is
open and at least six replay entries were free at the start of cycle t
(counted from the entries' valid flags). The block is open when the core is
neither closing nor in reset, all banks have finished their sweeps, and no
MBIST drain or run is in progress or has closed the block.

Six entries are needed because that many requests can still arrive after
the free count is read. The count read at the start of cycle t misses
three pairs of enqueues:

* the pair in the port registers in cycle t, accepted in cycle t-1,
* the pair accepted in cycle t with the previous ready,
* the pair accepted in cycle t+1 with the ready computed from this count.

These enqueue in cycles t, t+1 and t+2. Replays leaving the queue only add
room, so six free entries always suffice, and a request is never dropped.
With four, as first planned, two requests could be lost when the tracker
withholds credits and both ports are valid every cycle.


Bank
====

Write queue
-----------

A lookup reads all four entry macros of its sub-bank in its cycle 3, and a
write-type lookup writes back one of them. The macros are single-port, so
the write cannot happen in a fixed later cycle without colliding with the
next read. Each sub-bank has a two-entry FIFO instead. A write-type lookup
pushes one entry at the end of its cycle 6 with the set, the macro k, the
new 128-bit word (two ways of 57 bits, encoded to 2 x 64 bits) and
``do_write``.
``do_write`` is 0 exactly when the lookup was uncorrectable or was an EVICT
or INVALIDATE that missed. Every other write-type lookup writes its word,
even when the value did not change.

In any cycle in which the sub-bank has no read and the queue was not empty
at the start of the cycle, the head is popped. If its ``do_write`` is set,
its word is written to macro k at its set, and the macro captures it at the
end of that cycle.

The queue itself holds only the set, k and ``do_write`` of each entry. The
word is encoded in slice k, next to the macros it belongs to, and kept there
in a slot with the entry's index: each slice has two slots for each
sub-bank. The queue tells slice k which slot to load at a push, which slot
is the head, and which slot to forward from. This keeps the 2 x 128 write
data bits of a pair inside its column. With the words in the band, every
column carried them up to its macros besides the slice's own nets, and the
partition did not route (design review, row C5). The invalidation sweep and MBIST use the macros
only while the queue is empty.

The top decides all reads, so it keeps an exact copy of each queue's
occupancy and never sends a read that would overflow it. A request granted
in cycle t reads in cycle t+2. The copy ``Q[b][s]`` holds the occupancy at
the start of that cycle, and the read is allowed when
``Q + push(t+2) <= 2``, where ``push(t+2)`` is 1 when a write-type lookup
to the same sub-bank was granted in cycle t-3 (it pushes at the end of cycle
t+2). The copy updates as ``Q' = Q + push(t+2) - pop``, where ``pop`` is 1
when no read of the sub-bank was granted in cycle t and Q is above 0.

Each write-type lookup costs its sub-bank one read cycle and one write
cycle. At two lookups per cycle spread evenly over eight sub-banks, a
sub-bank sees 0.25 reads and at most 0.25 writes per cycle, so its macros
are busy at most half the time. The macros of one sub-bank allow one
write-type lookup every two cycles, or one LOOKUP every cycle, but the
response slots limit a bank to 8/9 lookups per cycle (section Response
buffers).

Forwarding
----------

A later lookup of the same set does not wait for the write. In its cycle 5,
lookup L takes for each of its four macro words the newest value that was
not yet in the macro when it read in cycle 3. The sources, youngest first,
are:

1. the lookup now in cycle 6 of the same sub-bank and set, if it is
   write-type with ``do_write`` set (its word k),
2. the write queue entries of the same sub-bank, set and k with
   ``do_write`` set, tail first,
3. the entry of that sub-bank popped in the previous cycle, if it has
   ``do_write`` set.

For the PLRU byte the sources are the lookups now in cycles 6, 7 and 8 of
the same sub-bank and set that wrote the PLRU, youngest first. Cycle 8 is
needed because the PLRU macro returns old data when the address it reads
is written in the same cycle.

These sources cover all writes that L's read can miss. A lookup one cycle
ahead of L is in cycle 6. One two or more cycles ahead has pushed its
entry, which is either still queued or was popped in L's cycle 4. A pop
before L's cycle 3 is in the macro when L reads, and no pop happens in
L's cycle 3 because L reads then.

As an example, two READ_SHARED requests for one line arrive one cycle
apart, A from pair 3 and B from pair 7, and the line is not present. Way 2
is the lowest invalid way. A misses in its cycle 5 and allocates way 2 with
state S and presence 0x00_0008. B reads the macros in its cycle 3, A's cycle
4, and sees way 2 invalid. In B's cycle 5, A is in cycle 6, so B takes A's
new word for macro 1 (ways 2 and 3) and A's PLRU byte. B hits way 2, reports
state S and presence 0x00_0008, and writes presence 0x00_0088. Both
responses leave the bank one cycle apart, A first.


Responses and credits
=====================

Response buffers
----------------

Each bank has an eight-entry FIFO of 112-bit responses at the top, written
from the arrival register in cycle 8 and clock-gated per entry. A grant
takes a response slot in cycle 1, and the slot is freed when the response
wins arbitration in cycle 9, so it can be granted again from cycle 10. A
slot therefore serves one lookup every nine cycles, and a bank with eight
slots can take 8/9 = 0.89 lookups per cycle. The average load at two
lookups per cycle is 0.5 per bank. With four slots a bank could take only
4/9 = 0.44, below its average load, and the replay queue would fill. Eight
slots give 1.8 times the average, which covers the bursts of an uneven
hash.

Arbitration
-----------

In cycle 9 the ports with a credit count above 0 are served in the order
port 0, port 1. Each served port takes, among the banks with a non-empty
buffer that are not yet served in this cycle, the bank with the most
responses in its buffer (the arrival register is not counted). A bank whose
head response has waited four cycles without being served goes ahead of
banks that have not. Among such banks the fullest again goes first. Ties go
in round-robin order from ``rr``, which then moves to one past the bank of
the last port served. At most one response leaves a bank per cycle, and any
response may leave on either port.

The two ports together carry exactly the offered rate of two responses per
cycle, so any cycle in which fewer than two buffers hold a response loses
output for good. The backlog then grows into the response slots and the
replay queue until ready falls. Round-robin arbitration drained one buffer
while the others filled, and the buffers then ran dry one at a time. In the
throughput model it lost about 0.1% of the rate at 32 entries and let the
replay queue fill (see section Verification). Serving the fullest buffer
keeps as many buffers non-empty as possible, and the four-cycle limit bounds
the wait of a head response.

Credits
-------

Each port has a credit counter that resets to 8 (``RSP_CREDITS``). It drops
by one for each response sent and rises by one in each cycle in which
``rspN_credit`` was high. The credit pin is registered first. A return
beyond 8 outstanding is a protocol error of the tracker, and the counter
saturates at 8.

A credit spent in cycle 9 of a lookup shows on the pins in cycle 10. If the
tracker returns it d cycles later, it is registered at the end of cycle
10+d, counted at the end of cycle 11+d and spent again from cycle 12+d. The
loop is 3+d cycles, so eight credits keep one response per cycle flowing on
a port while the tracker returns each credit within five cycles.

A core reset alone discards all responses in flight. From the moment the
core logic resets until it leaves reset, ``rspN_credit`` is ignored and the
counter is 8. A credit returned after the reset for a response sent
before it would be counted twice, which the system rules in the Interfaces
document forbid.


Registers
=========

The AXI4-Lite slave runs on ``axi_clk``. It takes one access at a time and
hands it to the register block in the core clock domain with a four-phase
handshake. The register block holds the identification and capability
registers, a status register, the error injection register and seven
32-bit saturating event counters. The addresses, fields and access rules
are given in the Interfaces document, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 12 25 63

   * - Address
     - Name
     - Use
   * - 0x000
     - SF_ID
     - identification
   * - 0x004
     - STATUS
     - open, MBIST busy and closed, replay entries in use
   * - 0x008
     - ERR_INJECT
     - one-shot error injection
   * - 0x00C
     - CAPABILITY
     - replay depth, response buffer depth, credits
   * - 0x010 to 0x028
     - counters
     - corrected and uncorrectable entry errors, PLRU errors, corrected
       payload errors, illegal requests, responses sent, requests enqueued


Error protection
================

Each entry carries the SEC-DED check described above. When any of the
eight ways of a set holds a double error, the lookup reports status 01,
writes nothing and does not update the PLRU. Note that such a set keeps
answering status 01 until a core reset sweeps it, because no lookup of it
writes. A way with a single error is used corrected, and if the lookup
writes the macro word that held the error, the word is stored corrected.

Each bank raises three error events, each at most once per lookup and only
for a legal lookup. An illegal request raises none.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Event
     - Raised by a legal lookup that
   * - ``err_ce``
     - finds a single error in one or more ways of its set, also when
       another way is uncorrectable
   * - ``err_ue``
     - finds a double error in some way of its set
   * - ``err_plru``
     - reads a PLRU byte with bad parity, whatever its opcode

Only data that the lookup takes from the macros counts. A macro word or
PLRU byte that forwarding replaces raises no event, and a double error in
a replaced word does not give status 01. A lookup can raise ``err_ce`` and
``err_ue`` together.

The PLRU byte carries one parity bit and the replay payload a Hamming code,
both described above. Error injection through ERR_INJECT flips stored bits
so that the counters and the status path can be tested. One entry flip
gives a corrected error on the next lookup of that set, and two give an
uncorrectable one. What each injection flips, and when, is given in the
Interfaces document, section Registers.


Invalidation sweep
==================

When a bank leaves reset it writes 0 to all eight entry macros at addresses
0 to 255, one address per cycle for 256 cycles, and writes 0 with the full
mask to both PLRU macros for the first 128 of those cycles. An all-zero word
is a clean invalid entry with clean PLRU bits. The bank then raises
``cfg_init_done``, and the request ports open once all four banks are done.
The sweep runs only after a core reset. After MBIST the block stays closed
until a core reset, which then sweeps it.


MBIST and the TAP
=================

One controller at the top, ``sf_mbist_ctrl``, tests all 41 macros at once.
Each bank has a ``bist_*`` interface that reaches its ten wrappers, where
the comparators and sticky fail bits sit. The payload macro has its own
comparator at the top.

The TAP's run bit goes straight into a two-stage synchroniser in the core
domain, and an edge register follows the synchroniser in every cycle, also
in scan mode. The rising and falling edges seen there start and stop runs as
given in the Interfaces document, section TAP. ``scan_mode`` masks these
edges in the core domain, so edges of the run bit in scan mode are ignored,
and a run bit that is already high when scan mode ends is no edge and starts
no run. The edge register resets to 1 with the core reset, so a run bit left
high through a core reset does not start a new run either. A run goes as
follows:

1. Busy is set, done is cleared and the request ports close.
2. The controller ignores ``drained`` for eight cycles, because requests
   accepted just before the close take a few cycles to show in it. It then
   waits until the block is drained, that is until the replay queue and
   both port registers are empty, every bank has all eight response slots
   free (no lookup in flight and no response in an arrival register or
   buffer), and every write queue copy is empty with no push due.
3. ``bist_mode`` switches the wrappers to BIST. After four cycles a
   ``bist_clear`` pulse clears the fail bits.
4. March C- runs on addresses 0 to 255 for all macros at once, one
   operation per cycle: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
   down(r1,w0), up(r0).
5. Eight cycles after the last operation, which leaves time for the last
   compares to reach the top, done is set, busy is cleared, fail is the OR
   of all fail bits, and ``bist_mode`` returns to 0.

The PLRU macros take only the operations on addresses below 128 and the
payload macro only those below 32. A subrange of a march is still a march
of the same kind, so each macro gets a full March C-. Each operation
reaches a bank through two pipeline registers at the top and one at the
bank input. The macro sees it in the following cycle, and the read data is
compared one cycle after the read, with the expected value and read flag
delayed to match.

The march has 10 operations per address, 2,560 cycles for 256 addresses.
A run from idle takes 2,581 core cycles, against the Statement of Work's
limit of 40,000. Under traffic the wait for the drain beyond its first eight
cycles adds to this. The cycles field of the MBIST status counts from the
start edge to done and is read by the testbench (``FIGURE mbist_cycles``).

After a run, finished or stopped, the block stays closed until a core
reset, because the march leaves patterns in the entry macros that could
read as valid entries. The system must flush the tracked caches before it
starts MBIST, since the filter forgets every line.

The TAP is a standard IEEE 1149.1 controller on ``tap_tck`` with a 4-bit
instruction register. It offers IDCODE, BYPASS, MBIST_CTRL (the run bit)
and MBIST_STATUS (busy, done, fail, the fail map and the cycle count). The
codes and data registers are given in the Interfaces document, section
TAP.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.111 ns
     - core logic, banks, register block, MBIST controller
   * - ``axi_clk``
     - 2.222 ns
     - AXI4-Lite slave only
   * - ``tap_tck``
     - 40 ns
     - TAP, asynchronous to both others

``axi_clk`` is ``clk`` divided by two outside the block. Its rising edges
fall on every second rising edge of ``clk`` at the pins, and the two are
timed as synchronous clocks from their ports. The AXI slave and the
register block therefore talk without synchronisers. The status bits that
the TAP reads pass ``sf_sync`` synchronisers in the ``tap_tck`` domain.

The core clock enters at the north middle. The clock tree of the top runs a
trunk east and west to the single clock pin of each partition and to the
top-level registers. Ahead of the top-level registers it adds the insertion
delay that the timing view of the partition reports, so that both levels are
balanced.
``axi_clk`` drives only the AXI slave and is balanced to the ``clk``
registers it talks to.

Resets
------

All three resets are active low and asynchronous at the pins. All
registers of ``clk`` and ``axi_clk`` have a synchronous reset or none,
because the kit's scan flip-flops have no asynchronous reset. Only the TAP
uses its reset pin directly.

``sf_reset_ctrl`` synchronises ``rst_n`` into ``core_close``, which rises
two clock edges after the pin falls and closes the request ports and the AXI
address and data channels. ``RESET_STAGES`` cycles later, ``core_reset``
resets the core logic of the top, and each bank gets ``bank_rst_n`` from its
own pipeline registers with the same delay, so that they can be placed along
the strip. After release, ``core_close`` stays high until ``core_reset``
has fallen, so no port reopens while the logic behind it is still in reset.
The order matters. A port closes with a reset synchronised to its own
clock, the logic behind it resets only after the port has closed, and the
port reopens only after the logic has left reset and the banks have swept.
Gating the outputs with the raw reset pins, as first planned, would race
the neighbours' sampling edges, so no output is gated by a pin.

``s_axi_aresetn`` is synchronised in the ``axi_clk`` domain, and
``tap_trst_n`` resets the TAP asynchronously.

A reset of one domain alone does the following. The exact outcome at each
port is given in the Interfaces document, section Resets.

* ``rst_n`` closes the request ports and the AXI AW, W and AR channels,
  then resets the core logic and all four banks. Lookups in flight, the replay
  queue, the response buffers, the counters, pending error injections and
  the MBIST state are discarded, and the credit counters return to 8.
  A request accepted before the close gets a response only if that
  response leaves before the core logic resets, and AXI accesses pending at
  the close end with SLVERR. AXI responses already given are not
  withdrawn. After release each bank sweeps and the request ports reopen.
  The tracked caches must be flushed, or the tracker reset with the block,
  because the filter forgets every line.
* ``s_axi_aresetn`` clears the AXI slave, including BVALID and RVALID. The
  core logic, the registers and the counters are not touched.
* ``tap_trst_n`` puts the TAP in Test-Logic-Reset with IDCODE in the
  instruction register and the run bit at 0. This stops a running MBIST,
  which leaves the block closed until a core reset.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Clocks
     - Pins and state
   * - ``func``
     - ``clk`` 1.111 ns, ``axi_clk`` 2.222 ns
     - ``scan_mode`` = 0, ``scan_en`` = 0, ``bist_mode`` = 0
   * - ``mbist``
     - as ``func``
     - as ``func`` with ``bist_mode`` = 1
   * - ``shift``
     - ``clk`` and ``axi_clk`` 10 ns
     - ``scan_mode`` = 1, ``scan_en`` = 1
   * - ``capture``
     - as ``func``
     - ``scan_mode`` = 1, ``scan_en`` = 0

``tap_tck`` is 40 ns in all modes. Each mode has its own SDC, and all four
must close.


Scan
====

All registers of ``clk`` and ``axi_clk`` are scanned. The flow swaps them
for the scan flip-flops of the kit and stitches the chains in placement order,
so the RTL only declares the scan ports and ties ``scan_out`` to 0. Chains
hold about 375 flip-flops each and never more than 400, and their lengths
stay within 2% of each other across both levels (about 7 flip-flops at 375).
They are stitched within a level where the counts allow and may cross
between a partition and the top to balance lengths. A DLLx1 lockup latch
goes wherever a chain changes clock or crosses between levels.

The chain counts follow from the flip-flop counts at synthesis (run B5). A
partition has 3,547 flip-flops, which ten chains of 354 or 355 hold. The
top scans 8,069 of its 8,253 flip-flops (the TAP's 184 stay off). Each of
the 40 partition chains has its own pair of top-level scan ports, and the
top's flip-flops make 23 more chains, so ``scan_in`` and ``scan_out`` are
40 + 23 = 63 bits wide. The scan inputs of ``u_bank3`` are four crossings
from the west edge, so its chains start with a top flip-flop near the edge
and a lockup latch ahead of the partition. As stitched in run T12 the 63
chains hold 350 to 356 flip-flops, 1.71% apart, with 16 lockup latches. The counts are
fixed at RTL freeze.

Outside shift the scan enable is low, so nothing captures what reaches a
scan input from a ``scan_in`` port, a partition's scan input or a lockup
latch, and the tester reads ``scan_out`` only between shift clocks. The top's
constraints therefore time those paths for setup in shift only, at its own
clock, and for hold in every mode.

The TAP controller, its registers and the ``tap_tck`` synchronisers stay
off the chains. The TAP keeps working in test mode this way, and its
registers need the asynchronous reset that the scan flip-flops lack.
With ``scan_mode`` = 1 the MBIST controller ignores the edges of its
synchronised run bit (section MBIST and the TAP), so the run bit can
neither start nor stop a run in scan mode. Each clock gate is an ICGx1
behind ``sf_clock_gate`` with ``scan_en`` on its test enable, so all clocks
run during shift.


Floorplan
=========

The block is a strip of about 5:1 between the mesh stop to the north and the
home tracker to the south. From west to east it holds ``u_bank0``,
``u_bank1``, the logic column of the top, ``u_bank2`` and ``u_bank3``. Each
partition runs the full height, and the channels between them are at most
10 um wide. ``u_bank2`` and ``u_bank3`` are mirrored about the vertical axis
so that the pins of all partitions face the top-level column.

::

        north: req0, req1, clk, rst_n (middle)
   +--------+ +--------+ +-----+ +--------+ +--------+
   |u_bank0 | |u_bank1 | | top | |u_bank2 | |u_bank3 |
   | macros | | macros | | req | | macros | | macros |
   |--------| |--------| | AXI | |--------| |--------|
 W | band  >| | band  >| | TAP | |<  band | |<  band |
   |        | |        | | rsp | |        | |        |
   +--------+ +--------+ +-----+ +--------+ +--------+
        south: rsp0, rsp1 (middle)
   W = AXI4-Lite, TAP and scan pins
   > and < = partition pins

Partition layout
----------------

Inside ``sf_bank`` the eight entry macros stand in a row along the north
edge as four facing pairs. Macro k of sub-bank 0 is mirrored so that its
pins face east, and macro k of sub-bank 1 faces west. A column of about
7 um between them holds the read multiplexer, the two SEC-DED correctors,
the two tag compares for ways 2k and 2k+1 and the write queue slots of its
two macros. The band below the macros holds the control, the write queues'
control, the response register, the MBIST interface and the two PLRU
macros. The pins lie on the edge that faces the
top-level column, at the height of the band.

The width follows from the macro row. A ``fakeram_256x128`` is 16.72 by
84.0 um in the kit's LEF, so four pairs with their 7 um columns take
4 x (2 x 16.72 + 7) = 161.8 um, and we plan 173 um with the boundary and
halos. The height follows from the utilization of 54%, counted as standard
cells and macros over the core:

* The macros take 8 x 1,404.5 um2 for the entry macros plus
  2 x 280.9 um2 for the PLRU macros (8.36 by 33.6 um), 11,798 um2 in all.
* The 26,000 planned cells take 26,000 x a, where a is the average cell
  area. In the kit's LEF a NAND2xp5 is 0.058 um2 and a scan flip-flop
  SDFHx1 is 0.365 um2. We take a = 0.085 to 0.12 um2 until synthesis
  gives the mix.
* The height is (11,798 + 26,000 a) / (0.54 x 173 um), which gives 150 to
  160 um. We plan 150 um.

The macros make up most of the area, so the height depends little on the
cell mix. With 84 um of macro row, the band is about 66 um high.

The flow keeps the planned height of 149 um and sets the width from the
synthesized cell area, so the columns take whatever the macros leave. With the
write queue's words in the slices (run B5), the cells take 2,979 um2 at
synthesis and 259 um2 more as scan flip-flops. The core is then 188.7 by
149.0 um, and each column is 13.7 um wide between its macros, 11.6 um inside
the halos.

A macro's read pins fill the lower 37 um of its pin edge in bit order, and its
write pins the next 37 um. The floorplan holds each read multiplexer at its
pin's height, and the write side of each bit (four slots and the pin
multiplexers) in bit order over the column above the read pins. Without this
the placer gathers the column's cells at its foot, where the trial global
route then overflowed by 25,859 (run B5).

The entry macros' row leaves no horizontal tracks between the columns, so a
net with pins in two columns must leave the row through the band. Where such
a net is driven from inside a column by a repair buffer, the flow moves the
buffer just below the column that holds most of the net's loads. The clock
tree's buffers stay where the tree builder put them, because a move after
its balancing delays the clocks behind them.

A partition has 218 pins, mostly ``req_*`` (59 with valid), ``rsp_*``
(113) and ``bist_*`` (23). At four M4 tracks (0.192 um) they take 42 um of
the band's 66 um edge.

Top-level column
----------------

The top-level column holds the request port registers, the replay queue with
its payload macro and the scheduler in its north half, and the response
buffers, the arbiter and the response port registers in its south half,
so that requests flow in from the north and responses out to the south. The
AXI slave, the register block, the TAP and the MBIST controller sit in the
middle of the column.

At 54% the 17,000 top-level cells and the payload macro (6.08 by 16.8 um) would
fit a column of 19 to 27 um at a height of 150 um. We plan 40 um, because
all crossbar buses and the response return start in the column and the
south edge needs 228 response pins in its middle, 44 um at four M5 tracks.
With four partitions of 173 um, the 40 um column and four channels of at
most 10 um, the width is 772 um, and the outline is about 790 by 156 um
with the core margins.

Buses to ``u_bank0`` and ``u_bank3`` cross the inner partitions on M6, with
vertical jogs on M7 and repeaters in the channels. The west pins reach the
column the same way. The partitions route on M1 to M5 and the top on M1 to
M7, and M8 and M9 carry power only. The outline is resized at first
synthesis and fixed at RTL freeze.

The flow sizes the column from the synthesized area so that the top's cells
fill half of its rows after the scan swap and timing repair. On the first
partition views this gave a column of 85.4 um and a die of 841.6 by 154.4 um
(run T9). Every net that crosses a partition runs between its own pair of
fixed repeaters, one at each side of the partition, and the wire between
them is not touched by repair. The top's routing stages block M1 to M5 over
the partitions, so these wires take M6 and M7 as planned.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Ports
     - Count
   * - north, middle
     - ``req0_*``, ``req1_*``, ``clk``, ``rst_n``
     - 126
   * - south, middle
     - ``rsp0_*``, ``rsp1_*``
     - 228
   * - west
     - AXI4-Lite with ``axi_clk`` and ``s_axi_aresetn``, TAP, scan
     - 108 + 6 + 128 = 242

The pin orders for the mesh stop and the home tracker are written by the
project and handed over with the views (see the Integration Notes, section
Pins and pin orders).

Outline at RTL freeze
---------------------

The RTL was frozen at commit 64f0a1a, the last change to ``rtl/``. Both outlines
follow from the area that synthesis of that RTL measures, at 54% utilization
after the scan swap. The partition keeps the strip's height, and its width follows
from the area with 26% added for the cells that the flow places after synthesis
(taps, the clock tree, hold and repair buffers). That makes the entry columns
15.67 um wide. The routed R13 reads 54.3% of its core and the placed R13 51.9%, so
CI, which sees only the placed partition, holds it to 54% less those 2.4 points,
within two points.

Shorter and narrower cores were tried and did not route. The trial global route
on the placed partition overflowed by 59 on R13's core, by 1,600 to 12,441 on
cores 0.54 to 1.62 um shorter with the same columns (runs B18 to B24), and R14's
columns of 15.12 um left 6,969 after the tree. The columns' lower 25 um, where
the read multiplexers meet the band's logic, carry most of that overflow, so the
partition has no margin in height. The top's column allows 5% for the added cells.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``sf_bank``
     - ``sf_top``
   * - Standard cells at synthesis
     - 2,979 um2
     - 5,105 um2
   * - Scan twins
     - +259 um2
     - +602 um2
   * - Macros
     - 11,798 um2 (ten)
     - 156 um2 with halo (one)
   * - Width
     - 196.452 um core, 197.532 um die
     - 84.94 um column, 9.72 um channels
   * - Height
     - 149.040 um core, 150.120 um die
     - 154.440 um die
   * - Die
     - 197.532 x 150.120 um (29,654 um2)
     - 913.950 x 154.440 um (141,150 um2)

The top's die is the four partitions, the column and four channels, so its
aspect ratio is 5.9 to 1 (run T25). The first outline (189.756 um wide,
columns of 13.729 um) allowed 5% for the added cells, and its columns did not
route (runs R3 to R5).


Power grid and IR drop
======================

Bumps sit on a 50 um grid over the whole block, alternating VDD and VSS
along each row and column. That gives about 16 by 3 bumps over the outline,
24 for each rail, and each bump of a rail serves about 5,000 um2. The top-level
mesh runs on M9 and M8 and comes down through M7 and M6 straps to the
partitions' M5 straps, which are their power pins. Inside a partition M1
and M2 follow the rows, and the M5 straps also cross the macros' M4 rails.
Where a regular M5 strap of the partition falls in a macro's halo, a pair
stands just inside the row end, so that no rail segment is fed from one side
only (11 pairs in the partition).

The top's straps alternate VDD and VSS at a sixth of the bump pitch on M9
(1.6 um wide), so every 16 um pad lands on two straps of each rail, and at an
eighth on M8. M7 pairs (0.544 um) repeat every 5.4 um and M6 pairs (0.288 um)
every 2.7 um, with one M6 pair across the middle of the partitions' pin straps.
M6 and M7 then give about a third of their tracks to power. The payload macro
gets M5 straps of its own at 1.35 um over its M4 rails. The grid studies in the
run records give the drop of each step.

The Statement of Work, section 3, allows a static drop of 3% per rail at
1.25 times the power of the sustained lookup workload. Static drop scales
with current, so this is 3% / 1.25 = 2.4% at the power measured from the
workload run. The drops of the two levels add, so we share it out as 2.0%
for the top (bumps to partition pins) and 0.4% for each partition (its pins
to its cells). The top takes the larger share because the bumps of one rail
are 100 um apart along a row and the current of the whole block crosses
the top-level straps, while a partition feeds its cells from M5 straps over its
whole area. Each bump is given to the IR analysis as its pad footprint on
the M9 straps.

For the analysis each ``fakeram_256x128`` counts 2.0 mW and each 1R1W macro
0.7 mW, as if accessed every cycle. A partition's macros then draw
8 x 2.0 + 2 x 0.7 = 17.4 mW and those of the whole block
4 x 17.4 + 0.7 = 70.3 mW. The cell power comes from the activity of the
workload run.


Timing budgets
==============

Setup is checked at SS, 0.63 V and 100 C, and hold at SS and FF. The setup
uncertainty is 35 ps and the hold uncertainty 8 ps, with 5% OCV. The
macros have a typical view only, so they carry a 10% derate, and timing
figures that rest on them are estimates. SLVT cells are at most 28% of all
cells, and LVT and RVT make up the rest. Each port is driven by a
BUFx2_ASAP7_75t_R and loaded with 5 fF.

Top-level ports
---------------

The Statement of Work, section 3, gives the outside share of each
interface. The inside share is the rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Interface
     - Period
     - Outside
     - Inside
     - Clock
   * - requests (``req*``)
     - 1,111 ps
     - 445 ps
     - 666 ps
     - ``clk``
   * - responses (``rsp*``)
     - 1,111 ps
     - 500 ps
     - 611 ps
     - ``clk``
   * - AXI4-Lite (``s_axi_*``)
     - 2,222 ps
     - 890 ps
     - 1,332 ps
     - ``axi_clk``
   * - scan pins, and all functional ports in ``shift``
     - 10 ns
     - 4 ns (40%)
     - 6 ns
     - ``clk``, ``axi_clk``
   * - TAP pins
     - 40 ns
     - 16 ns (40%)
     - 24 ns
     - ``tap_tck``

Partition ports
---------------

The crossbar register of the top drives the ``req_*`` pins in cycle 2
across up to one inner partition, about 200 um of M6 with repeaters in the
channels, and the bank's response register drives ``rsp_*`` back the same
way in cycle 7. The wire is outside the partition, so the partition keeps
30% of the period, 0.333 ns, for the path from the pin to its first
register or from its last register to the pin. All ``req_*``, ``cfg_*``
and ``bist_*`` inputs are registered right after the pin, except
``cfg_bank_id``, which is static.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports of ``sf_bank``
     - Outside
     - Inside
   * - inputs ``req_*``, ``cfg_*``, ``bist_*``
     - 0.778 ns (70%)
     - 0.333 ns
   * - outputs ``rsp_*``, ``err_*``, ``cfg_init_done``, ``bist_fail``
     - 0.778 ns (70%)
     - 0.333 ns
   * - ``rst_n`` (synchronous, fans out to all resettable registers)
     - 0.555 ns (50%)
     - 0.556 ns
   * - ``scan_*``
     - 4 ns (40% of shift)
     - 6 ns

The minimum delay outside is 0 ns on all partition ports, so each
partition meets hold on its own.

Binding paths
-------------

We expect these paths to bind:

* cycle 1, with two sets of 32 compares of 42 bits, the hash and the grant,
* cycle 4, which starts with the macro's clock-to-output of 218 ps in the
  kit's Liberty (240 ps with the derate) and leaves about 0.84 ns, less
  setup, for the read multiplexer and the corrector,
* cycle 5, with forwarding, tag compares and the victim choice,
* the crossings to ``u_bank0`` and ``u_bank3`` in cycles 2 and 7,
* hold in scan shift along long chains and through lockup latches.


Size
====

The planned sizes are the project's own targets. The measured column holds the
full-size synthesis of each level by the project's flow, counted as the sign-off
size figure counts (buffers and ties aside), with ``REPLAY_DEPTH`` at 32.

+------------------+---------------+--------+------------------------------+
| Level            | Planned cells | Macros | Cells at synthesis           |
+==================+===============+========+==============================+
| ``sf_bank``      | 26,000        | 10     | 20,029                       |
+------------------+---------------+--------+------------------------------+
| ``sf_top`` (own) | 17,000        | 1      | 32,564                       |
+------------------+---------------+--------+------------------------------+
| whole block      | 121,000       | 41     | 112,680                      |
+------------------+---------------+--------+------------------------------+

The partition's count comes from run B5 (commit c91ff7c), after the write
queue's words moved into the macro columns, and the top's from run C1 (commit
7cccea6; its synthesis in run T10 gave the same count). The whole block is
4 x 20,029 + 32,564 cells. At the first synthesis the partition had 16,946
cells and the block 100,348.

The two levels miss their planned sizes in opposite directions. The bank needs
fewer cells than planned, because its datapath is eight correctors, eight tag
compares and the forwarding multiplexers, and its 3,547 flip-flops are mostly
pipeline registers and the write queue's words, which each column keeps for
its own two macros. The top needs about twice its plan, because the four
response buffers hold 4 x 8 x 112 = 3,584 flip-flops with their read
multiplexers (about 9,200 cells) and the 32-entry replay queue compares each
port's line address with every entry (2 x 32 x 42 bits) besides its age
matrix and entry fields (about 15,000 cells). ``REPLAY_DEPTH`` moves the area
the most. At 32, its largest allowed value, the block comes nearest the planned
total of 121,000, and the throughput goal holds, so it stays at 32. Nothing is
added to reach a size. The planned counts are corrected to the measured ones:
20,000 cells a partition and 33,000 at the top, about 113,000 in all.


Verification
============

Models
------

Two Murphi models, run by ``make model``, check the protocol. The message
model follows two core pairs with their caches, the mesh stop, the filter
and the tracker at the level of messages. It checks the inclusion of each
holder in the presence vector, ownership, same-line order, credits, and that
no request is left without an answer. The pipeline model follows the
scheduler and one bank cycle by cycle, with the replay queue, the hold, the
write queues, forwarding and the response buffers. It checks forwarded words
and PLRU bits against the sequential result, the top's write queue copies
against the bank's queues, the capacity of every queue, same-line order,
and that no other source takes a held bank more than once while it is held.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Run
     - Sizes
     - States
     - Result
   * - ``messages``
     - two pairs, two lines, one set of one way, two response slots, one
       credit per port
     - 10,269,552
     - pass
   * - ``pipeline``
     - one bank, 8 replay entries, two slots, four request kinds, five
       requests
     - 1,491,637
     - pass
   * - ``pipeline_forwarding``
     - as above with four slots, all six request kinds, four requests
     - 717,933
     - pass
   * - ``pipeline_capacity``
     - four slots, READ_SHARED of one line without bound
     - 428,251
     - pass

With the hold rule as first written, the pipeline model found the
starvation trace M1, and with a pair's requests split over both ports in one
cycle the message model found M2 (Design Review). Both runs pass with the
fixes. The checks of capacity, forwarding, the write queue copies,
same-line order, inclusion and credits were each seen to fail once on a copy
of a model with the rule they guard removed.

The message model leaves out LOOKUP and illegal requests, entry errors, the
PLRU, more than one way or bank, cycle timing, reset and MBIST. The pipeline
model has one bank, so the four-to-two arbitration, the pick's preference
for banks with two free slots and the starvation guard are not in it. It
keeps same-line order with a dependency matrix and lets a new entry be
picked in the cycle after its enqueue. Payload words, entry errors, reset,
MBIST and the sweep are left out too.

Throughput
----------

The throughput model (``model/sf_throughput.py --rules rtl``) follows the
top's scheduling cycle by cycle with the rules of this document: the four
banks with their slots, write queue copies and response buffers, the replay
queue with its pick, hold and guard, the response arbitration, and eight
credits per port returned at once. Both ports are valid in every cycle with
random line addresses and 40% READ_SHARED, 20% READ_UNIQUE, 20% EVICT, 10%
LOOKUP and 10% INVALIDATE. The hot mixes send a READ_SHARED to one line
with a probability of 10% or 25%. The figures below are from 1,000,000
cycles after 1,000 of warm-up with seed 1, as run by
``make model-throughput``. Latency counts from acceptance to the pins.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 16 16 15 15

   * - Mix
     - Entries
     - Lookups per cycle
     - Cycles with ready low
     - Enqueues per cycle
     - Mean latency
     - Worst latency
   * - uniform
     - 16
     - 1.99907
     - 465
     - 0.694
     - 14.9
     - 32
   * - uniform
     - 32
     - 1.99998
     - 9
     - 0.923
     - 22.0
     - 68
   * - hot 10%
     - 16
     - 1.95875
     - 20,623
     - 0.768
     - 14.8
     - 42
   * - hot 10%
     - 32
     - 1.96538
     - 17,309
     - 0.858
     - 22.9
     - 73
   * - hot 25%
     - 16
     - 1.44258
     - 278,709
     - 0.680
     - 16.9
     - 51
   * - hot 25%
     - 32
     - 1.44413
     - 277,937
     - 0.684
     - 28.0
     - 104

At 32 entries ready falls on a few cycles in a million, so the long-run
rate is just under 2.0 (1.99998, which gives ``80 x rate - depth`` =
127.998). At 16 entries the rate of 1.99907 gives 143.9. About 0.8 requests
per cycle go through the replay queue (0.69 to 0.92 on the uniform mix), not
0.5 as first estimated. A single hot line caps the rate whatever the rules.
Its queued requests leave one at a time, at most one every two cycles,
and at 25% of the traffic it alone offers 0.5 per cycle.

With the rules as first written (round-robin arbitration, the oldest
candidate picked, one hold for the whole block, ``--rules specification``)
the same run gives 1.9975 at 32 entries, with ready low on 1,269 cycles,
and 1.9930 at 16 entries. Failed replay attempts at 32 entries on the
uniform mix were 0.171 per cycle, against 0.071 with the rules of this
document.
The starvation guard closes a bank 1,115 times at 32 entries on the uniform
mix and never at 16 entries. No buffer head waits more than four cycles.

Testbench
---------

The self-checking testbench applies each request to a reference filter in
the order in which its response appears, separately for each bank. This
predicts all fields, victims included, because a bank's responses leave in
its processing order. Its sustained workload run (``test=workload``) keeps
both ports valid in every cycle. It prints ``FIGURE lookups_per_cycle``, the
accepted requests per cycle over a window of 5,000 cycles that starts after
1,000 cycles of traffic, and ``FIGURE replay_depth``, read from CAPABILITY.
The MBIST run prints ``FIGURE mbist_cycles``. The goals are a
rate of at least 1.8 and ``80 x rate - depth >= 128``, so at 32 entries the
rate must be 2.0, and at most 40,000 MBIST cycles. At 32 entries the
workload run with seed 12 accepts 10,000 requests in the 5,000-cycle window
and prints 2.0000. Ready does not fall within so short a window, although
it does over a million cycles in the throughput model.
