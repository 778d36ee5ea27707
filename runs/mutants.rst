==================
Mutants, run F2
==================

The sign-off command's mutation check draws 30 mutants over all modules and 20 more
in control logic, and the testbench's twelve runs must catch 26 and 14 of them. At the
partition the bench passed both bars at once. At the top it caught 23 of 30 and 11 of
20 (run F2, commit 091984a), and 24 of 30 with 11 of 20 in run C1 after the RTL moved
some draws. The survivors fall into four groups:

* MBIST compares and modes (``u_bank0.u_bist.mode_q`` stuck at 0, the payload
  wrapper's read compare stuck at 0, the PLRU compare in the bank). No memory model
  ever fails, so an MBIST that compares nothing still passes.
* One bit of ``txn_id`` in one bank's crossbar register. The bench used few
  transaction identifiers, so the upper bits never toggled on that bank.
* The write-queue copy in the scheduler and the write-type flag of port 1. A wrong
  copy only marks a sub-bank busy too often, which costs cycles and changes no
  response.
* The replay pick's preference for banks with free slots and the starvation guard,
  which are throughput rules.

The testbench is being extended with stuck bits in our own macro models for the MBIST
runs, the full ``txn_id`` range, a port-level latency check of the write-queue rule,
and a PLRU check after a core reset. Until the top passes both bars, the item stands
in ``signoff/pending`` with its figure.
