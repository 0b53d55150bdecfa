=====================================================
R20 Release run: make signoff of main
=====================================================

1. Aim
======

Release 1.0 rests on one ``make -j3 signoff`` from a clean checkout of the release commit with an empty
build folder. R18 was that run for ``140ef7c`` and did not reach the top's ECO stage (R18 record). R20 is
the same run for commit ``388aec2`` of ``main``, which holds R19's lane ECO stage with its clock balance, the
pipe side gates and the route ahead of the ECO stage cut to 12 passes (R19 record). The commits after it
change only documents and run records.

2. Run
======

``make -j3 signoff`` in a fresh clone of ``388aec2`` with an empty build folder, at the pinned thread counts,
started at 22:45 UTC on 2026-12-26. A stage stopped before its end runs again from its start; the stages
that end are kept by their content stamps. The lane's first sign-off failed (section 3). The flow was fixed
at ``e283fdb`` of ``main``, the clone was moved to that commit and ``make -j3 signoff`` was run again in it.
By the content stamps, only the stages whose inputs changed ran again: the lane's ECO stage and everything
after it, and every stage of the top from its floorplan (the top reads the lane's abstract). The stages
kept from ``388aec2`` (the lane's synthesis to detailed route, the top's synthesis) have the same inputs
at ``e283fdb``. The top's detailed route ended, and ``make`` was stopped as the top's ECO stage began. The
clone was then moved to ``f7e8e6b``, which changes only the top's ECO settings (section 4.2). So R20 is not
one uninterrupted run from an empty build folder; section 5 says what that leaves open.

3. Lane
=======

3.1 Flow figures
----------------

=================================== ===============
Figure (lane, flow)                 R20
=================================== ===============
Delay buffers after the tree stage  32
Global route: setup, hold           +13.3, +15.0 ps
Detailed route                      0 violations after 8 passes
=================================== ===============

3.2 First sign-off: FAIL on one clock pin's slew
------------------------------------------------

The ECO stage of ``388aec2`` took out one delay buffer (``delaybuf_16_clk``, skew estimate 52.9 to 47.5 ps),
repaired setup from -8.3 ps extracted to +29.5 ps, put in 50 hold buffers, changed 103 nets and routed the lane again to 0 violations. The lane's
whole sign-off then gave SIGNOFF FAIL, 27 checks passed, failed on ``clocks``:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 275 s
           fail slew/func/TT: 63.753 ps (at most 60), g_pipe[1].u_pipe.control_e1[3]_reg/CLK; 1 of 2321 pins over
           fail slew/shift/TT: 63.753 ps (at most 60), g_pipe[1].u_pipe.control_e1[3]_reg/CLK; 1 of 2321 pins over

Its other figures: setup +45.1 ps (func, SS), hold +10.1 ps (FF), clock skew 45.6 ps, port skew 26.0 ps, IR
0.18%, 13.16 mW.

Cause, read from the final database at TT with its extracted parasitics:

- The register hangs on the leaf net of ``clkbuf_4_15_0`` below the first stage gate of pipe 1. It sits
  64.3 um from that leaf buffer. The other seven registers of that net are within 35 um, at 14 to 38 ps of
  slew. Every other register of the lane is within 40 um of its leaf buffer.
- The register was placed beside its clock gate (both at about y = 91 to 95 um after placement). The tree
  stage moved that gate about 49 um south, towards most of its registers, and built the gate's 16 leaves there.
  Every leaf of that gate is 64 um or more from the register.
- The tree builder moved 54 of the lane's 64 clock gates by more than 5 um. Only this register was left
  far out.
- The side gates of R19 changed the tree. R19's side-gate lane passed with a worst clock-pin slew of
  45.3 ps; the lanes before the side gates gave 26 to 36 ps.

3.3 Fix in the ECO stage (``e283fdb``)
--------------------------------------

A register clock pin that lies more than 45 um from the buffer that drives it gets a buffer of its own
(BUFx4, the tree's smallest) halfway along the same leaf net. The pin keeps its clock and its gate. This
happens in the ECO stage before the delay buffers are balanced (``flow/lib/clock_balance.tcl``, stray clock
sinks; the distance is set in each level's ``eco_setup.tcl``). The rest of the tree is left as built: the
other leaves of that gate are further from the register than the one that drives it.

A trial session on R20's routed lane, before the change was committed, buffered that pin alone. Before the new
route, the pin read 10.7 ps of slew at SS and arrived at 257.4 ps, with wire parasitics missing on the two new
nets.

3.4 Second ECO stage and sign-off: PASS
---------------------------------------

The ECO stage of ``e283fdb`` gave these figures:

- It buffered the one stray pin (``straybuf_0_clk``).
- It took out the same delay buffer as the first ECO stage.
- It changed 105 nets and routed the lane again to 0 violations.
- Setup read -8.3 ps extracted before repair and +29.5 ps after repair, before the new route, with 50
  hold buffers put in, as in the first ECO stage.
- The finish stage gave setup +13.4 ps and hold +29.3 ps at SS, scan enable paths included.

The lane's whole sign-off in ``make signoff`` gave:

.. code-block:: text

   SIGNOFF PASS fma_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

========================================= ===================== =====================
Figure (lane, whole sign-off)             First (``388aec2``)   Second (``e283fdb``)
========================================= ===================== =====================
Result                                    FAIL (clocks)         PASS, 28 checks
Setup, func SS                            +45.1 ps              +46.6 ps
Hold, FF                                  +10.1 ps              +8.6 ps
Worst clock-pin slew, TT                  63.8 ps               24.3 ps
Clock skew                                45.6 ps               45.0 ps
Port skew                                 26.0 ps               25.5 ps
Clock insertion, SS                       240.0 ps              240.2 ps
IR drop                                   0.18%                 0.18%
Power                                     13.16 mW              13.16 mW
Cell area                                 2,770 um2             2,770 um2
Wire length                               136,317 um            136,291 um
========================================= ===================== =====================

The record check passed against the lane figures in ``runs/signoff.csv`` (22 of 22). The lane's clock skew in
sign-off, 45.0 ps, is within the specification's 50 ps lane budget, the first time in a run of both levels.
The layout picture ``runs/fma_lane_route.png`` is R20's final lane
(``make image-fma_lane IMAGE_STAGE=6_finish IMAGE_WIDTH=600``).

4. Top
======

4.1 Flow to the detailed route
------------------------------

The top's stages ran again on the second lane:

=================================== ==================================
Figure (top, flow)                  R20
=================================== ==================================
Cells after synthesis               17,026
Delay buffers after the tree stage  51
Hold buffers at the tree stage      790
Global route: overflow              0
Global route: setup, hold           +7.7, +7.6 ps
Detailed route                      0 violations after 13 passes
=================================== ==================================

The detailed route ran from 02:10 to 03:43 UTC and passed these violation counts: 16,975, 6,071, 4,991, 926,
260, 155, 101, 34, 4, 3, 1, 1, 0. R18's route on the same flow, without the 12-pass limit, never cleared its
last violation in 46 passes. ``make`` was stopped when the ECO stage began, so that the ECO stage
later runs whole, from its start. The stage databases up to ``5_2_route.odb`` are kept in the run's clone.

4.2 The stray clock step at the top (``f7e8e6b``)
-------------------------------------------------

A trial session of the top's ECO stage on R20's routed top ran up to the new route, in a separate clone
with a copy of the database. It found that the stray clock step of ``e283fdb`` would have given buffers to
14 clock pins:

- the four lane clock pins, measured from each lane's origin, at 159 to 227 um from the tree buffers that
  drive them. The step takes a lane's clock pin for a register's, since the lane's timing model makes it one.
- ten of the top's registers, at 45.4 to 52.1 um, whose clock-pin slew at TT on the extracted routing was at most
  41.6 ps, within the 60 ps that sign-off allows.

A buffer at a lane clock pin moves that lane's whole clock and undoes the balance of the lane clock pins. So
at ``f7e8e6b`` the top's ``eco_setup.tcl`` sets the distance beyond any in the die, and the step buffers
nothing at the top. Only the top's ECO stamp changed; the clone was moved to that commit. The step's
weakness stays: it takes partition and macro clock pins driven by a buffer for register clock pins and
measures from instance origins. It is run only in the lane, where in R20 no such pin hung on a buffer.

The same trial with ``f7e8e6b`` gave these figures, before the new route (``flow/lib/eco.tcl`` cut before its
fill and route; these are not R20's ECO figures):

========================================= =========================================
Figure (top ECO stage, trial)             R20's routed top
========================================= =========================================
Stray clock pins buffered                 0
Clock balance                             ``delaybuf_47_clk`` out (21.1 ps, above
                                          the top's branch and lane 1); flat skew
                                          estimate 111.7 to 90.6 ps
Extracted, before repair                  setup -32.0 ps, hold +3.9 ps; one slew
                                          miss, 282.6 ps at ``u_lane0/operand_load[2]``
                                          against 280 ps
After repair, before the new route        setup +12.5 ps, hold +8.1 ps
Nets changed                              400
========================================= =========================================


4.3 ECO stage
-------------

``make -j3 signoff`` went on in the run's clone at ``f7e8e6b`` at 04:45 UTC on 2026-12-27, from the top's
ECO stage; every earlier stage was kept by its content stamp. The ECO stage gave the trial's figures up to
its new route:

- no stray clock pin buffered; ``delaybuf_47_clk`` taken out, flat skew estimate 111.7 to 90.6 ps;
- extracted, before repair: setup -32.0 ps, hold +3.9 ps, one slew miss (282.6 ps at
  ``u_lane0/operand_load[2]`` against 280 ps);
- repair: 2 buffers in 3 nets for slew, 11 cells resized (4 up, 7 to another threshold voltage), 185 hold
  buffers at 157 endpoints; setup +12.5 ps and hold +8.1 ps after repair;
- 400 nets changed, so every wire of the top was routed again.

The new route took 2 hours 10 minutes at 14 threads and ended at 0 violations after 12 passes: 17,319, 6,063,
5,050, 860, 219, 137, 60, 15, 4, 4, 4, 0. The finish stage's report of the top on the lane's models gave
setup +3.1 ps and hold +32.1 ps at SS in ``func``, and +1,027.3 ps and +41.7 ps in ``shift``. Its worst
setup path is the maximum delay from ``scan_en`` to the register port's registers on ``clk_reg``, which runs
through three of the ECO stage's hold buffers on ``scan_en``; the sign-off's slack check reads +11.2 ps
(below). The finish stage read the SDC before the extracted wires, so its port budgets counted from the mean
clock arrival without them: the input delay of ``scan_en`` was 638.0 ps, 294 ps after a mean of 344.0 ps,
against the sign-off's mean of 305.6 ps. A session on the finished top that reads the SDC again after the
extracted wires gives +19.2 ps on that path, as the views' port slack does (section 6), and +11.2 ps and
+32.1 ps as the worst setup and hold. The finish stage now reads the SDC again after its extraction (R21
record, section 3).

4.4 Sign-off
------------

The top's whole sign-off in ``make signoff`` gave:

.. code-block:: text

   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 40208 (at most 36700) [open: ...]
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN flufftail (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

========================================= =====================
Figure (top, whole sign-off)              R20
========================================= =====================
Result                                    OPEN, 28 checks passed; open only on the outline goal
Setup, func SS                            +11.2 ps
Hold, FF                                  +8.0 ps (SS +32.1 ps)
Setup, shift SS                           +1,012.4 ps
Clock skew                                82.6 ps
Port register skew                        43.6 ps
Worst clock-pin slew                      41.1 ps
Mean clock arrival, SS                    305.6 ps
IR drop                                   VDD 0.84% (5.85 mV), VSS 1.23% (8.62 mV)
Power                                     62.14 mW (macros 56.10 mW, each lane at 13.16 mW)
Cell area (top's own cells)               2,789 um2
Wire length                               212,031 um
Router violations, DRC                    0, 0 (84,016 markers in the rules that stock blocks
                                          break, not judged)
Mutants                                   28 of 30, 18 of 20 in control
Die                                       40,208 um2 against the goal of 36,700 um2
========================================= =====================

The record check passed against the top figures in ``runs/signoff.csv`` (23 of 23), which are R16's; the
file was not renewed. The mutant check's survivors are the four of earlier runs: a bank enable of the
collector pair forced on (survivor 0), a test enable of a lane write-port gate forced on (24), ``lane_reset[2]``
held inactive (92) and ``head_valid`` forced on in the lane enable (107).

5. Own checks
=============

Every own check of ``make signoff`` passed, 16 of 16, after the two sign-offs; ``make signoff`` ended at 07:52
UTC and failed only on the top's SIGNOFF OPEN:

.. code-block:: text

   make signoff failed: signoff-flufftail (logs in build/signoff)

================================ ===================================================================
Check                            R20
================================ ===================================================================
Flat timing, func                setup +11.2 ps at SS, hold +29.3 ps (SS) and +8.0 ps (FF); no top or
                                 lane slew miss; 76 lane pins at SS (60 at FF) between the top's
                                 280 ps and the lane's 320 ps on nets the lane drives, worst 304.8 ps
Flat timing, shift               setup +1,012.4 ps (SS), hold +29.3 ps (SS) and +8.0 ps (FF)
Clock insertion and skew, flat   351.4 ps and 83.7 ps at SS (267.7 ps earliest), 243.4 ps and 71.5 ps at
                                 FF; lane clock pins 94.2 to 113.5 ps at SS (19.3 ps apart); inside
                                 each lane 45.5 ps at SS and 36.5 ps at FF; register port clock 2.3 ps
Lane at the top's slew           282 inputs at 280 ps: setup +10.6 ps (SS), hold +8.6 ps (FF), no slew miss
Power ratios (TT, final)         full load 39.775 mW of standard cells; idle 5.2% (2.069 mW); one pipe
                                 57.8% (22.998 mW); macros 2.449 mW in each run
Gating                           lane 100% (each pipe 100%), top's own flops 98.6% (2,632 of 2,669),
                                 whole block 99.7% (11,916 of 11,953)
SLVT share                       lane 15.6% of 19,658 cells, whole block 16.4% of 98,304 cells
Utilization at placement         lane 54.9%, strip 32.8% (die 44.8%)
Scan shift                       lane 4 chains of 2,321 flops; block 20 chains of 11,949 flops
Reset simulation                 no control output, block control input, macro enable or gate enable
                                 unknown after reset at either level
Bank enables, RTL and final      no read or write enable without an access at the 19 macros
================================ ===================================================================

The one-pipe ratio, 57.8%, meets the goal of 58% for the first time in a run of both levels (R17: 59.4%),
with the pipe side gates of ``df71539``. It rests on the macros' typical-only views and is an estimate.

6. Views
========

``make views`` and ``make views-check`` ran in the run's clone after ``make signoff``, on the same final
databases. All 16 read-back checks passed:

========================== =================================================================================
Check                      R20
========================== =================================================================================
Pin order                  489 pins at the top (north 96, east 42, south 274, west 77), 319 at the lane
                           (north 253, south 66), each agreeing with its LEF
LEF                        both levels agree with their databases; top 240.192 x 167.4 um, supplies on
                           M1, M2, M6, M8, M9; lane supplies on M6
GDS                        55,609 of 55,609 top instances and 45,779 of 45,779 lane instances, 4 lanes merged
Liberty                    6 models per level, 489 and 319 signal pins
SDC                        the same figures from the project's constraints and from the written SDC: top
                           func +11.2 / +32.1 ps, shift +1,012.4 / +32.1 ps; lane func +10.6 / +29.3 ps at
                           280 ps input slew
Lane models against flat   the four sessions (func and shift, SS and FF) pass; whole design at SS in func:
                           flat +11.2 / +29.3 ps, on the models +11.2 / +32.1 ps; the model reads up to
                           34.1 ps more hold slack at a lane pin in func and 45.7 ps in shift
========================== =================================================================================

The worst port slack, read by ``scripts/port_slack.py`` from the written SDC at SS in ``func``, is +19.2 ps
at ``scan_en`` (R17: +78.0 ps at the test inputs), on its maximum delay to the register port's registers
through the ECO stage's hold buffers; the load link's inputs give +90.0 ps (R17: +100.9 ps).

The layout picture ``runs/flufftail_route.png`` is R20's final top
(``make image-flufftail IMAGE_STAGE=6_finish IMAGE_HIDE=M8,M9,V7,V8``).

7. The README against R20
=========================

Every figure of the README's target table and outline table, the datasheet (``doc/integration.rst``) and
the release notes was taken from this run's logs and reports, except the rows that name another run: the
latency (design), the mutant survivors' analysis (R12, R14), the top's outline attempts (R13) and R12's
hold buffer count. No figure of R20 differs from the README, since the README was written from it.

8. Open
=======

- R20 is not one uninterrupted run from an empty build folder: it was resumed at ``e283fdb`` and at
  ``f7e8e6b`` (section 2). The stages it kept have the same inputs at those commits, but a rebuild is not
  repeatable bit for bit at pinned threads (R18 record), so a fresh run would give figures of its own.
- The top is SIGNOFF OPEN on its outline goal, so ``make -j3 signoff`` fails.
- ``runs/signoff.csv`` still holds R16's figures; R20 passed the record check against them at both levels
  and the file was not renewed.
