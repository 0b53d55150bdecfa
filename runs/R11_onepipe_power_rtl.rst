==========================================
R11 One-pipe power: changes to the top RTL
==========================================

1. Cause
========

On R08's final netlists one busy pipe per lane takes 63.1% of full-load standard-cell power (25.542 of
40.474 mW), over the specified 60%. Split by level, the four lanes take 59.8% of their own full load (20.48 of
34.27 mW) and the top 81.6% (5.06 of 6.20 mW), so the top sets the excess. The one-pipe run leaves slot 1
empty in every pair, and the following power did not fall with it.

- Every operand slot's reuse tags loaded at every pair that had a destination, because the valid bits must
  clear when the pair writes a cached register. The tags, ranks and valid bits of all six slots shared that
  gate, so slot 1's three slots were clocked with nothing in them.
- The link and spare registers of the queue loaded all 92 bits of every pair.
- The lane keeps a bank's write sources until that bank's next write, and the top sent code 0 (R0) for a half
  that no pipe wrote. The write-data select of every idle half therefore followed pipe 0's result in every
  cycle.
- An operand that is not read got a bank code from its raw register field, so its lane select could follow
  a bank's read data.

2. Changes
==========

Four changes were made, all in the top's RTL, on the branch ``onepipe-power``. They are not merged, because the
top must be implemented again with them. The lanes are unchanged and keep their signed-off layout. Each
change leaves the cycle behaviour at the block's ports as it was.

- ``issue_write_control``: a half that no pipe writes gets the code of a load entry (the entry being written,
  else entry 0). Load entries change only when a load returns, so the idle half's select stays still.
- ``issue_stage``: an operand that is not read gets code 15 (the constant -0.0), and a slot's issue fields
  load once more when an empty slot follows an operation. The flag that records this runs on the free clock,
  to keep reset off the slot gate's enable, which the issue decision reaches late in the cycle.
- ``issue_reuse_tags``: the valid bits of each slot have a gate of their own, opened by a mark or, while the
  slot holds a valid entry, by a pair that writes a register. Tags and ranks load only on a hit or a mark.
- ``operation_queue``: slot 1's fields below its opcode in the link and spare registers have their own gates,
  opened only when slot 1 holds an operation. No field of a NOP is used beyond its opcode, so the others may
  keep an older pair's.

The power of each part that the changes touch is given in the following table, from a per-instance report
of the placed sessions of section 3.

=============================================== ========== ========== ========== ==========
Part (mW)                                       Full       Full       One pipe   One pipe
                                                before     after      before     after
=============================================== ========== ========== ========== ==========
Lanes, bank write-data selects                  2.227      2.227      1.854      1.212
Lanes, slot-1 operand selects                   1.125      1.125      0.165      0.091
Lanes, all other cells                          31.011     31.071     18.552     18.481
Top, reuse tags                                 0.562      0.196      0.557      0.102
Top, queue                                      0.458      0.385      0.448      0.245
Top, issue register slot fields                 0.149      0.155      0.074      0.081
Top, all other cells                            3.005      3.057      2.272      2.298
Total                                           38.538     38.216     23.922     22.509
=============================================== ========== ========== ========== ==========

With the clock tree's buffers counted, the reuse tags fall from 0.619 to 0.140 mW with one pipe (0.627 to
0.271 mW at full load), and the queue from 0.432 to 0.284 mW (0.444 to 0.460 mW at full load, where the
new gates open in every pair).

The write-data change is worth most, because it saves power in the one-pipe run alone: in the sustained
workload both halves of the written word come from the pipes. The reuse tags save in both runs, since slots
s0b and s0c are idle in both, so their gain to the ratio is smaller than their gain in power. The lanes'
other cells move by up to 0.07 mW because the codes they receive differ. A head register split for slot 1
was left out, because its fields need a reset once gated and it would save about 0.08 mW.

3. Results
==========

The ratios were measured with ``scripts/power_ratios.py --views placed``. The top was synthesized and placed
in its own worktree with 4 threads, once on R08's RTL and once with the changes, and both were taken on
through ``flow/lib/cts.tcl``. Views of the placed and of the clock-tree databases were written by
``flow/lib/placed_views.tcl``. Every session took the lane's final netlist and SPEF (R06), given by
``LANE_NETLIST`` and ``LANE_SPEF``. The results are given in the following table.

=================================== ============ ============ ============ ============
Figure                              Placed       Placed       Clock tree   Clock tree
                                    R08 RTL      R11 RTL      R08 RTL      R11 RTL
=================================== ============ ============ ============ ============
Full load, standard cells (mW)      38.538       38.216       39.869       39.621
One pipe per lane (mW)              23.922       22.509       25.042       23.638
Idle (mW)                           1.624        1.655        2.266        2.332
One-pipe ratio (limit 60%)          62.1%        58.9%        62.8%        59.7%
Idle ratio (limit 15%)              4.2%         4.3%         5.7%         5.9%
Worst setup slack, SS               +109.3 ps    +83.3 ps     +20.8 ps     +16.2 ps
Worst hold slack                    +12.2 ps     +12.1 ps     +17.6 ps     +17.1 ps
=================================== ============ ============ ============ ============

Synthesis gives the top 16,737 cells with R08's RTL and 16,796 with the changes. Its design area at placement
grows by 19 um2, from 31,101 to 31,120 um2 with the lanes and macros.

These figures are estimates, not sign-off. The placed views have no clock tree at the top. The clock-tree
views have its buffers, but their estimated parasitics leave the clock nets out, and neither has routing.
The clock-tree reading of R08's RTL gives 62.8%, against 63.1% on R08's final netlists, so the changes are
expected to bring the final ratio to about 60%, with little margin. Every cell's leakage was checked in the
per-instance reports: the largest is 81 nW (BUFx12f, SLVT) in every session, and the total is 0.28 to
0.44 mW.

The worst setup path at placement is the same in both placed columns (the scoreboard row read through the
issue decision to ``uniform_read_enable``), and the changes add no logic to it. The enables of the new gates
have at least 520 ps of slack at placement with ideal clocks. The worst enable of the issue register's slot
gates fell from +238 ps to +161 ps, because it now takes the empty-slot flag after the issue decision.

4. Function
===========

``signoff run --only lock,design,bench`` passes at the top (12 of 12 items, all 8 runs), and the lane's
configuration passes its bench through the top (11 of 11 items). The sustained rate is unchanged at 7.111
lane-FMAs per cycle. The power script's netlist benches pass the workload, idle and one-pipe runs on the
changed top's netlists. The mutant figures are given in the following table.

======= ================ ================ ==============================================================
Level   All modules      Control logic    Survivors
======= ================ ================ ==============================================================
Top     28 of 30 (93%)   18 of 20 (90%)   ``u_collect_pair`` bank 1 enable held at 1, ``test_enable``
                                          stuck at 1 at a lane write-port gate, ``lane_reset[2]`` stuck
                                          at 0, ``head_valid`` stuck at 1 in the lane enable
Lane    27 of 30 (90%)   15 of 20 (75%)   lane ``reset`` stuck at 0, a pipe gate's ``test_enable`` stuck
                                          at 1, the code 14 case of slot s0c's select, ``ld_valid`` stuck
                                          at 1 in the gates of load entries 1 and 2, ``|reuse_load``
                                          inverted in the source gate, ``|half_enable`` stuck at 1 (two
                                          draws)
======= ================ ================ ==============================================================

No survivor lies in a line that this run changed. One drawn top mutant does (``mark`` stuck at 0 in the tag
gate's enable), and the workload run catches it. The lane figures equal R06's.

5. Not run
==========

The changed top was not routed or signed off, so its final timing, IR drop and power ratios are not known.
Coverage, gate-level simulation and equivalence were not run. The lock check read as not applicable, because
the worktree has no lock beside it, and no limits file was changed. The ratios of the final netlists in the
README and ``signoff/pending`` stay as they are until the top is rebuilt.

With about 0.3 points of margin, the final ratio may still land above 60%. The further candidates at the top
are the head register's slot-1 control fields (about 0.08 mW with one pipe, once they get a reset) and the
slot-1 bits of the in-flight control and of the per-cycle operand and reuse loads. Changes that save power
in both runs, such as gating the scoreboard or the write controls by bank, move the ratio much less than
their power.
