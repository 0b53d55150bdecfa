===========================================================
R22 Rebuild for the core reset mend and the crossing bounds
===========================================================

1. Aim
======

Two faults of the top change its layout. The first pair after a core reset computed on the operand
registers left from before the reset, and the hold of ``scan_en`` at chain 19's ``clk_reg`` flops was
checked in no mode. R22 is one ``make -j3 signoff`` of the mended design from a new clean clone with an
empty build folder, to give both levels' sign-off, the own checks and the views on the new layout.

2. First pair after a core reset
================================

``lane_enable`` (issue stage) and ``lane_reset[i]`` (top) were both one register after ``core_reset``, so
they fell at the same edge. Each lane's reset register runs on the gated block clock, so at the last
enabled edge it took the old value 1, and the block gate then closed. The lane stayed in reset until the
first pair raised ``lane_enable``. At that pair's first block-clock edge the operand collector cleared
``operand_load_q`` and ``reuse_load_q`` instead of loading them, so the pipes ran on stale operands, an STW
in the pair sent stale data, and a reuse mark in it left the lane's entry unloaded. The earlier after-reset
cases of the bench sent a load return with the first pair, which raised ``lane_enable`` and hid the fault.

The fix (``b523b4b``) adds ``reset_delayed``, one register after ``core_reset``, to the lane enable's terms,
so the block gate passes the edge at which each lane's reset register loads 0. ``keep`` stops synthesis
from merging it with ``lane_reset[3]``, which has the same input. The other registers with a reset on a
gated clock have that reset in their gate's enable term. The new bench run ``first_pair`` (``a0fe12b``)
sends the first pair after a core reset with no load return: idle with the computing operation in each
slot, in mid-traffic, and together with ``rst_reg_n``.

=============================================== ======================== ========================
Check                                           Before (``f271f3b``)     After (``b523b4b``)
=============================================== ======================== ========================
Bench run ``first_pair``, seeds 1 to 30         4 of 4 cases fail        4 of 4 cases pass
Top bench items (``signoff run --only bench``)  12 of 13                 13 of 13
Review cases, entry R8                          -                        6 of 6 fail on their patches
Top mutants (test command)                      28 of 30, 18 of 20       28 of 30, 19 of 20
=============================================== ======================== ========================

On the old design the first pair's STW sent stale operand data, for example
``3ffb7a47bf9273fabf4f8822bf70b4ec`` where ``bf9f2983bf3cee0cbf8182f03f92c4ee`` was due (case
``idle_core_reset_slot0``, seed 1). The top's mutant draw changed with its RTL, so the two mutant rows are
different draws.

3. Crossing bounds
==================

The register port's crossing bounds (``set_max_delay -ignore_clock_latency 1176`` with
``set_false_path -hold``) were set from clock to clock. ``scan_en`` and ``test_mode`` have their input delay
on ``clk`` and reach the SE pins of chain 19's 77 ``clk_reg`` flops and the register port's two ``clk_reg``
gates, so those paths took both exceptions: their setup was held to the crossing bound, which was R20's
worst port slack (+19.2 ps), and their hold was checked in no mode. At ``6c1299f`` the bounds start at the
request, address and write-data registers and at the acknowledge and read-data registers. ``scan_en`` and
``test_mode`` get a second input delay on ``clk_reg`` (2.5 ns, as ``scan_in[19]``), and each endpoint is
timed against its own clock. The launch on the other clock is bounded to 10 ns with no hold check.

A first form cut that launch with full false paths. ``signoff run --early`` on a trial top placed over a
placed lane's abstract failed it:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 33 s
           fail crossings/func: clk to clk_reg: no bound on the paths to reg_ack_reg/SE, reg_rdata[0]_reg/SE
           and 77 more; clk_reg to clk: no bound on the paths to control_address[0]_reg/SE,
           control_address[1]_reg/SE and 2682 more

With the bounds it passed constrained, exceptions and sdc, as it does in the test command on the top's
synthesized netlist. On that trial placement, with ideal clocks at SS, ``scan_en`` reached the ``clk_reg``
SE pins with setup +6,809 ps and hold +331 ps against ``clk_reg``.

4. Run
======

R22 was started on 2026-12-27 at 16:50 UTC in a new clean clone of ``f271f3b`` with an empty build folder,
building the lane alone (``make -j3 build/fma_lane/abstract/ready gds-fma_lane``), because the lane's inputs
are the same at the mended commit. The clone was moved to ``b523b4b`` at 17:59, before any stage of the
top, and ``make -j3 signoff`` followed the lane's build at 18:10. The lane's stamps did not change with the
move. Later commits change documents, records and the review script only.

5. Results so far
=================

The lane repeated R21's stages to its route: global route setup -20.96 ps (total -986.95 ps), and the same
violation counts in each of its route's 9 passes (9,493, 2,258, 1,941, 155, 35, 3, 1, 1, 0). Its ECO stage
buffered one stray clock pin, took out one delay buffer (skew estimate 55.6 to 49.5 ps), repaired setup from
-3.7 ps to +24.0 ps with 19 hold buffers, and changed 45 nets; its new route ended at 0 violations after 8
passes.

The lane's sign-off gave SIGNOFF PASS, 28 checks:

=========================== ============== ==============
Figure                      R20            R22
=========================== ============== ==============
Setup, func SS              +46.6 ps       +58.0 ps
Hold, FF                    +8.6 ps        +2.1 ps
Clock skew                  45.0 ps        46.7 ps
Port register skew          25.5 ps        27.8 ps
Clock-pin slew, TT          24.3 ps        23.6 ps
Mean clock arrival, SS      240.2 ps       243.4 ps
IR drop                     0.18%          0.18%
Power                       13.16 mW       13.17 mW
Placed cells                19,658         19,738
=========================== ============== ==============

The worst hold is the scan path from ``u_collector.g_slot[2].g_reuse[2].entry_q[30]_reg`` into the SI pin of
``g_pipe[1].u_pipe.control_e1[3]_reg``, whose clock pin the ECO stage's stray step buffers
(``straybuf_0_clk``, 22 ps).

The top's synthesized netlist is the one of the trial build, byte for byte (17,011 cells). Its clock tree
stage inserted 53 delay buffers and 986 hold buffers (R20: 51 and 790), and its global route had no
overflow, setup +12.9 ps and hold +10.1 ps (R20: +7.7 ps and +7.6 ps). Its detailed route ran its 12 passes
from 18:20 to 20:12 UTC (16,717, 5,514, 4,702, 588, 172, 77, 12, 11, 11, 1, 1, 1), ending on one M4 short
between the clock net ``clknet_0_u_issue.u_scoreboard.g_row[8].row_clock`` and a VDD strap, which the ECO
stage's new route replaces.

The top's ECO stage buffered no stray clock pin and took out two delay buffers:

.. code-block:: text

   clock balance: skew estimate 133.1 ps
   clock balance: remove delaybuf_49_clk (20.3 ps, above 2 groups: top u_lane1): estimate 112.8 ps
   clock balance: remove delaybuf_47_clk (19.4 ps, above 1 groups: top): estimate 93.3 ps

It found no setup violation on the extracted routing, inserted 80 hold buffers and changed 161 nets (R20:
400). Its new route of the whole top sat at one violation from its 9th to its 18th pass and ended at 0 after
19 passes, in 1 hour 57 minutes. The finish stage read setup +8.1 ps and hold +31.1 ps at SS in ``func``.

The top's sign-off gave SIGNOFF FAIL with 27 checks passed, open on its outline goal and failed on the record
check:

.. code-block:: text

   OPEN  goals        1 of 2 items passed, 0 s
   FAIL  record       21 of 23 items passed, 0 s
           fail excepted_endpoints: 5838, recorded as 470 (within 0.02)
           fail exceptions: 16, recorded as 12 (within 0.02)

The new crossing bounds add four exceptions, and the bounds on the test inputs' launches from the other
clock cover every SE pin of the top, so both figures move on purpose. They were renewed with ``signoff run
signoff/flufftail.toml --only exceptions --record``. The top's sign-off has not been run again since.

=========================== ============== ==============
Figure (top)                R20            R22
=========================== ============== ==============
Setup, func SS              +11.2 ps       +8.1 ps
Hold, FF                    +8.0 ps        +6.3 ps
Clock skew                  82.6 ps        70.4 ps
Port register skew          43.6 ps        35.2 ps
Clock-pin slew, TT          41.1 ps        40.9 ps
Mean clock arrival, SS      305.6 ps       310.6 ps
IR drop, worst rail         1.23%          1.22%
Power                       62.14 mW       62.15 mW
Wire length                 212,031 um     210,682 um
Placed cells                19,672         19,682
=========================== ============== ==============

Own checks that had ended when this was written, all passing:

- flat timing: setup +4.0 ps at SS and hold +2.0 ps at FF in ``func``, the same hold in ``shift``, no slew
  miss; the hold is the lane's scan path above;
- flat clock insertion: 349.4 ps and skew 73.0 ps at SS, 241.5 ps and 64.2 ps at FF;
- gating 99.7% of 11,954 flops, SLVT 16.5% of 98,634 cells, scan shift through 20 chains and 11,950 flops,
  reset simulation, lane input slew and utilization;
- bank enables on the RTL: no read or write without an access at the 19 macros.

The power ratios and the bank enables on the final netlists were still running, and ``make views`` had not
been run.
