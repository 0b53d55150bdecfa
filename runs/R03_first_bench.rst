============================================
R03 First testbench run on the whole block
============================================

1. Failure
==========

``signoff run --only bench`` on the first integrated RTL failed all eight runs on the first store of each::

    fail run/test=workload: BENCH FAIL workload: 256 errors, after: ERROR 3676.8 ns store checker: store 0 is
    bf8497c1402a1c69bde289833fd88398, expected 40275109c08980ee3fe8b23c3edf770e

2. Cause and fix
================

The top drives ``load_entry`` from a register and names the entry for a return at the coming edge. The lane
registered it once more, so each return was written into the entry named one edge earlier, and an LDW later
wrote another load's data. The lane now takes ``load_entry`` straight to the entry gates.

3. After
========

Seven of the eight runs passed, and the workload run printed ``FIGURE fma_per_cycle 7.111``, the rate that
the specification derives. The ``resets`` run failed one case::

    CASE extra3_core_reset_during_read start at 78480.0 ns
    ERROR 80940.0 ns register requester: reg_ack rose with no request (requesting 1, reg_req 0)

The same bench passed all eight runs in later runs of the same commit (R04), so this case is listed as a miss
under investigation.
