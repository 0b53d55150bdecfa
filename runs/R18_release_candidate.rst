================================================================
R18 Release candidate: make signoff from a clean clone (stopped)
================================================================

1. Aim
======

Release 1.0 rests on one ``make -j3 signoff`` from a clean checkout of the release commit with an empty
build folder. R18 is that run for commit ``140ef7c``, the first commit of ``main`` that holds the top's clock
balance in the ECO stage (R17 record, section 2). The commits after it change only documents and run
records.

2. Run
======

``make -j3 signoff`` in a fresh clone of ``140ef7c`` with an empty build folder, run at the lowest
scheduling priority beside R17's ECO route. It was held stopped for about an hour while R17's route ran on
every core, and went on after that.

2.1 Lane
--------

The lane gave SIGNOFF PASS, 28 checks passed, in the run's first sign-off of the lane (``signoff run
signoff/fma_lane.toml`` from the Makefile):

=================================== =============== ===============
Figure (lane sign-off)              R18             R16
=================================== =============== ===============
Setup, func SS                      +37.4 ps        +48.8 ps
Hold, FF                            +13.2 ps        +12.7 ps
Clock skew (sign-off)               60.3 ps         59.4 ps
Clock arrival, SS (sign-off)        257.3 ps        273.4 ps
IR drop, VSS                        0.20%           0.20%
Power                               13.16 mW        13.16 mW
Wire length                         136,904 um      137,232 um
Cells after synthesis               17,183          17,183
Placed cells                        19,792          19,785
=================================== =============== ===============

The lane is not a copy of R16's. Synthesis gave the same netlist and every stage's figures agreed up to the
clock tree stage, whose detailed placement mirrored 6,026 instances against R16's 6,025; from there the
global route found 268 endpoints to repair against R16's 693, and the lane's routing and figures differ.
The thread counts are pinned (lane 10), so a rebuild at the pinned count still does not repeat a run bit for
bit: the clock tree stage is not deterministic at 10 threads. The figures of a run are its own.

2.2 Top to global route
-----------------------

The top's synthesis gave 17,026 cells, as in R16. The clock tree stage put in 901 hold buffers (R16: 1,065)
and ended at +14.3 ps setup and +8.8 ps hold. Global route: 0 overflow, 247,956 um of wire, setup +14.0 ps
after repair; hold repair put in 5 buffers and ended at +10.1 ps with its margin, and the stage's closing
report reads -2.2 ps of hold after the legalization that follows (R16: +8.1 ps). The ECO stage repairs hold
again on the extracted routing.

2.3 The top's detailed route
----------------------------

The top's detailed route (``flow/lib/route.tcl``, 14 threads, up to 64 passes) was stopped twice before its
end, and a stage stopped before its end runs again from its start. The first time it was down to 1 violation
in its late passes. The second time it ran again from the start beside the R19 trials (at the lowest priority,
and beside the R19 top's route for an hour) and on its own after that:

=================================== ======================= ===========
Passes                              Violations at the end   Time
=================================== ======================= ===========
0 to 7                              17,943 to 72            1 h 44 min
8 to 12                             70 to 13                0 h 54 min
13 to 42                            5 to 1                  1 h 51 min
43 to 45                            1                       0 h 27 min
=================================== ======================= ===========

It was stopped in its 46th pass, at 1 violation, 5 hours after its start, once ``main`` had taken R19's
changes, so that R18 could no longer be the release run. The
late passes alternate short guide passes (about a minute) with passes over the stubborn tiles (7 to 23
minutes) that never cleared the last violation. The ECO stage takes out every wire and routes the whole top
again, so those passes serve only the ECO stage's extraction. The route ahead of the ECO stage now stops after
12 passes (commit ``f8e4d25``, R19 record).

The top's ECO stage, sign-off, own checks and views of R18 have not run. ``main`` has since taken R19's
changes (commit ``0c5b55e``), so the release run is to be made again from a clean checkout of ``main``.
