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

5. Results of the first sign-off
================================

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
signoff/flufftail.toml --only exceptions --record``. 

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

Own checks that ended in this first make, all passing:

- flat timing: setup +4.0 ps at SS and hold +2.0 ps at FF in ``func``, the same hold in ``shift``, no slew
  miss; the hold is the lane's scan path above;
- flat clock insertion: 349.4 ps and skew 73.0 ps at SS, 241.5 ps and 64.2 ps at FF;
- gating 99.7% of 11,954 flops, SLVT 16.5% of 98,634 cells, scan shift through 20 chains and 11,950 flops,
  reset simulation, lane input slew and utilization;
- bank enables on the RTL: no read or write without an access at the 19 macros.

The power ratios and the bank enables on the final netlists were stopped before their end, and ``make views``
was not run in this first make.

6. Second sign-off, own checks and views
========================================

The clone was moved to ``2ac4d63``, where the two exception figures are renewed in ``runs/signoff.csv``,
and ``make -j4 -k signoff views-check`` ran from 23:08 to 23:46 UTC on 2026-12-27.
The commits after ``b523b4b`` change no stage's inputs, so by the content stamps no build stage ran again;
both levels' sign-off, all 16 own checks and ``make views`` and ``make views-check`` ran.

.. code-block:: text

   SIGNOFF PASS fma_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 40208 (at most 36700)
   SIGNOFF OPEN flufftail (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna,
   rebuilt, faults
   make signoff failed: signoff-flufftail (logs in build/signoff)

The lane and the top gave the figures of the first sign-off (section 5) again. The top's record check now
passes, and it is open only on its outline goal, whose pending row is unchanged. Every own check passes:

======================================= ===================================================================
Own check                               R22
======================================= ===================================================================
Flat timing, ``func`` and ``shift``     setup +4.0 ps (SS, at ``u_issue.u_load_control.g_entry[0].late_reg``),
                                        hold +18.8 ps (SS) and +2.0 ps (FF) inside each lane on the scan path
                                        into ``g_pipe[1].u_pipe.control_e1[3]_reg``; no slew miss, and no lane
                                        pin above the top's 280 ps; ``shift`` setup +1,004.3 ps (SS)
Clock insertion, flat                   ``clk`` 276.5 to 349.4 ps, skew 73.0 ps (SS); 177.3 to 241.5 ps, skew
                                        64.2 ps (FF); each lane 48.6 ps (SS) and 38.5 ps (FF); lane clock pins
                                        88.3 to 111.2 ps (SS) and 64.3 to 82.7 ps (FF)
Lane at the top's slew guarantee        282 inputs at 280 ps: setup +24.2 ps (SS), hold +2.1 ps (FF)
Power ratios (TT, final netlists)       full load 39.776 mW of standard cells; idle 5.3% (2.114 mW); one pipe
                                        57.9% (23.040 mW)
Gating                                  lane 100% of 2,321, each pipe 100%; top's own 98.6% of 2,670; whole
                                        block 99.7% of 11,954
SLVT share                              lane 15.5% of 19,738 cells; whole block 16.5% of 98,634
Utilization at placement                lane 54.9%; strip 32.7%, die 44.8%
Scan shift                              20 chains, 11,950 flops, on the routed netlists
Reset simulation                        no control output, macro enable or gate enable unknown, both levels
Bank enables                            no read or write without an access at the 19 macros, on the RTL and on
                                        the final netlists
======================================= ===================================================================

The four lane clock pins lie within 22.9 ps of each other at SS (R20: 19.3 ps), 2.9 ps over the 20 ps that
the specification's split of the skew limit gives them (Budgets, section 11.1). The flat skew of 73.0 ps
meets its 100 ps limit, and no check bounds the split's terms, so this miss fails no check. It is listed
as an open item and was not mended.

``make views-check`` passed 16 of 16: GDS, LEF, Liberty (six models a level, 489 and 319 pins), SDC and pin
order of both levels, and the top on the lane's models against the flat top at SS and FF in both modes.
``scripts/port_slack.py`` on the top's SDC read-back at SS in ``func`` gave:

.. code-block:: text

   Interface                              Ports   Setup (ps)    Hold (ps)
   Scheduler link, inputs                    93       +360.3        +80.7
   sched_ready                                1       +533.2       +112.7
   Load link and store credit, inputs       144         +8.1        +46.8
   Load credit and store link, outputs      130       +238.8       +128.9
   Register port, inputs                     42     +5,786.4        +40.4
   Register port, outputs                    33     +5,811.9        +98.9
   Test inputs                               22        +44.7        +53.1
   Scan outputs                              20       +402.3       +102.9
   rst_n, rst_reg_n                           2       +832.7  not checked

``scan_en``'s worst setup, +44.7 ps, is its ``clk`` budget to the scan enable of
``u_issue.u_scoreboard.g_row[13].bits[31]_reg``. At the 77 ``clk_reg`` flops of chain 19, a query of the
paths from ``scan_en`` to ``clk_reg`` endpoints, typed into the flat timing check's session
(``flow/lib/flat_session.tcl``, ``func``) on R22's final netlists and not part of ``make``, gave setup
+6,745.4 ps at SS (``reg_rdata[0]_reg/SE``) and hold +325.6 ps at SS and +202.2 ps at FF: ``scan_en`` is
timed there against ``clk_reg`` for setup and hold, and met at both corners. The same setup path reads
+6,745.4 ps on the hand-off SDC.

The lane's timing models were written one corner per session, without a driving cell, so the fast model
carries the fast delays: the clock-to-output of ``st_data[3]`` at the smallest load is 358.0 ps in the SS
model, 267.8 ps in TT and 218.6 ps in FF. The top on those models reads setup +8.1 ps and hold +31.1 ps at
SS, and hold +6.3 ps at FF; the flat top reads +4.0 ps, +18.8 ps and +2.0 ps, its worst hold being inside
the lanes, which the top on the models does not time. At each lane pin the models read from 44.6 ps less to
27.1 ps more slack than the flat top in ``func``, within the check's 30 ps.

``python3 scripts/review_cases.py --jobs 4`` on ``2ac4d63`` ran every entry: 18 of 18 review cases pass on
the design and fail on their pre-fix patches, the six of R8 included; six entries are not run, each with
its reason in the script.

The layout pictures in ``runs/`` (``flufftail_route.png``, ``fma_lane_route.png``) are of R22's finished
databases (``make image-BLOCK IMAGE_STAGE=6_finish``, the top with M8, M9, V7 and V8 hidden).

