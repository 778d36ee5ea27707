=========================
Mutants, runs F2 and F3
=========================

The sign-off command's mutation check draws 30 mutants over all modules and 20 more
in control logic, and the testbench's twelve runs must catch 26 and 14 of them. At the
partition the bench passed both bars at once. At the top it caught 23 of 30 and 11 of
20 (run F2, commit 091984a), and 24 of 30 with 11 of 20 in run C1 after the RTL moved
some draws. The survivors fall into four groups:

* MBIST compares and modes (``u_bank0.u_bist.mode_q`` stuck at 0, the payload
  wrapper's read compare stuck at 0, the PLRU compare in the bank). No memory model
  ever fails, so an MBIST that compares nothing still passes.
* One bit of ``txn_id`` in one bank's crossbar register, stuck only on the hold path
  of the register, which is stale while the register is not valid.
* The write-queue copy in the scheduler and the write-type flag of port 1. A wrong
  copy only marks a sub-bank busy too often, which costs cycles and changes no
  response.
* The replay pick's preference for banks with free slots and the starvation guard,
  which are throughput rules.

Fixes in the testbench
======================

* Our own macro models take a plusarg that holds one read bit at 1 in every instance
  of that macro type (``+stuck_entry_bit``, ``+stuck_plru_bit``,
  ``+stuck_payload_bit``). Three ``test=mbist_fault`` runs expect exactly the fail map
  of the macros with the fault.
* A scheduling model in the bench, written from the specification's grant, pick,
  hold, guard, write-queue, slot, arbitration and credit rules, predicts which
  transaction leaves on each response port in each cycle, so every latency is
  checked. A ``streams`` test drives write, lookup and illegal streams into each
  sub-bank until its write queue fills.
* ``test=reset_core`` lands a PLRU parity flip in every bank and sub-bank before a core
  reset and expects the sweep to clear it, and drops injections armed just before
  the reset.
* Each run uses all 256 transaction identifiers on every bank.

Runs were chained with ``-`` in one plusarg to stay within twelve.

.. list-table::
   :header-rows: 1

   * - Level
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
   * - ``sf_top`` before
     - 23
     - 11
   * - ``sf_top`` after
     - 29 (2 set aside)
     - 18
   * - ``sf_bank`` before
     - 29
     - 18
   * - ``sf_bank`` after
     - 30
     - 19

The remaining survivors change nothing that the ports can show. At the top, bit 48 of
port 1's register while it is empty only reaches a payload half that is never read,
the reset value of ``word_used`` matters only for an enqueue during reset (the ports
close three cycles earlier), and a PLRU read enable held high in BIST mode only adds
reads that nobody compares. In the bank, ``valid_q`` held high on one macro's chip
enable adds accesses in idle BIST cycles, which the march's first element overwrites.
Each of the new checks was seen to fail on a broken copy of the RTL (the write-queue
rule one entry tighter, the guard at 17 cycles, the sweep skipping one PLRU macro, the
payload MBIST compare removed).

A reset left out of the AXI slave (F10)
=======================================

With ``acc_req <= 1'b0;`` removed from the reset branch of ``sf_axi_slave``
(``rtl/sf_axi_slave.sv``, line 74), the slave keeps ``acc_req`` high through an AXI
reset that comes while it waits for the register block's acknowledge. The register
block then holds ``acc_ack`` high, and the next access is answered at once with the
stale read data, while the register block never does it. Every run passed on that
copy: the AXI reset cases reset the slave while it held a response, when
``acc_req`` is already low.

``test=reset_axi_tap`` now also resets the slave 0 to 3 ``axi_clk`` edges after a
read of CAPABILITY and after a write of ERR_INJECT are offered, with BREADY and RREADY
high, and reads SF_ID first after each release (Interfaces, section Resets: an
access pending when the slave is cleared gets no response, and an access offered
after release is accepted). The run fails if no lead met an access waiting for the
acknowledge, that is, if no access went without a response. On the copy of the RTL
seed 11's run fails twice (SF_ID read as 00008820 after the cut read and 00000102
after the cut write); on the RTL all twelve runs pass, with one lead of four meeting
the wait for each kind. A copy of the bench whose resets fall 4 to 7 edges after the
offer fails on the check that no reset met the wait.
