=========================================
R13 Top outline at 53% utilization
=========================================

1. Run
======

The locked limits give the die an outline goal of at most 36,700 um2, which is the frozen lanes, channels and
margins with the strip at 53% utilization at its first placement. R12's die is 240.192 x 167.4 um
(40,208 um2) with a 38.88 um strip, in which the top's cells fill 32.5% at placement. Four attempts at the
goal were made from R12's synthesized top netlist and, but for the third, R12's lane views, the fourth after
review. Each was taken from the floorplan with 4 threads and judged where it stopped or at global route. None
met the goal with a top that closes, so R12's floorplan stays and the goal stays open in the pending list.

2. Where the strip's nets cross
===============================

The nets that cross a vertical cut through the strip of R12's placed top (``3_place``) are counted in the
following table by the kind of cell that drives them. Placement buffers are those that repair put in during
placement.

============= ============= =================== ==============
Cut at x (um) Nets across   Placement buffers   Scoreboard
============= ============= =================== ==============
30            221           97                  1
60            283           208                 2
90            590           403                 45
120           952           468                 49
150           759           298                 17
170           687           229                 0
200           495           127                 0
220           187           38                  0
============= ============= =================== ==============

The peak lies at the centre, where the scoreboard (about 1,040 named cells from x = 70 to 150 um) meets the
issue logic east of it. Half of the nets there are driven by placement buffers on the broadcast to the lanes
and on the issue stage's own long nets.

3. Attempts
===========

The attempts are listed in the following table. The die areas meet the goal in each case.

=== ===================================================== ================= ==============================
No. Floorplan                                             Die (um2)         Result
=== ===================================================== ================= ==============================
1   R12's, strip 23.76 um; uniform file on its side (R90) 240.192 x 152.28  stopped at the clock tree
                                                          (36,576)
2   As 1, scan chains ordered by clock gate, clock tree   240.192 x 152.28  global route not converged
    hold margin 10 ps                                     (36,576)
3   Lanes 43.2 x 164.16 um, strip 27.0 um, queues and     188.352 x 194.4   stopped at the clock tree
    scheduler pins nearer the centre, hold margin 10 ps   (36,616)
4   As 2, the issue stage and queues fenced into a region 240.192 x 152.28  stopped at placement
    east of x = 100 um, the uniform file beside it        (36,576)
=== ===================================================== ================= ==============================

The uniform file is 28.0 um tall, so it stands on its side in every strip below 29.2 um. Its M4 rails then
run upright, and it needs a grid of its own that joins them to the M6 straps. The queues stay upright.

The figures at each stage are given in the following table, with R12 for comparison. Slacks are the flow's
at SS in ``func``, and the clock figures are the tree builder's estimate over every sink of ``clk`` after
the tree.

============================== ============ ============ ============== ============
Figure                         R12          1            2              3
============================== ============ ============ ============== ============
Setup, global placement (ps)   +119.7       -100.4       -100.0         +77.5
Setup, placement (ps)          +56.3        -121.8       -84.5          -141.6
Setup after the tree (ps)      +16.9        not reached  -266.8         not reached
Hold buffers at the tree       3,506        4,113 (cap)  1,920          4,024 (cap)
Latest clock arrival (ps)      433.1        627.2        622.8          496.8
Global route                   0 overflow   not run      not converged  not run
============================== ============ ============ ============== ============

Attempts 1 and 3 stopped in hold repair at the buffer cap of 20% of the cells::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4113 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Attempt 2 took half the hold buffers of R12, but its global route ran 259 extra iterations in 30 minutes
without removing the overflow and was stopped.

Attempt 4 follows a review finding that none of the first three removes the nets that cross the strip. Its
region held 2,394 named cells of the issue stage and queues. Global placement left many of them west of the
region, where 3,423 to 4,261 nets crossed the cuts at x = 60 and 90 um (822 and 1,070 in attempt 1), and
setup read -145.1 ps. Legalization then could not bring them into the region::

    [ERROR DPL-0017] cannot place instance u_issue.u_scoreboard.g_row\[9\].bits\[21\]_reg.

4. Diagnosis
============

At 53% the strip's rows are about 70% full once the cell-free band above the lanes and the macros are taken
out, so the top's 2,665 flops and 16,800 cells are spread over the whole width of the die in a band about
20 um tall. The clock tree then reaches registers up to 120 um east and west of the clock pin, and the
latest arrival grows from 433 ps to 620 ps. The insertion limit of 595 ps is passed, the skew between the
top's registers exceeds 200 ps, and hold repair runs out of buffers. The same spreading lengthens the paths
between the scoreboard and the issue logic, which lost 140 to 200 ps of setup at placement against R12. Reshaping the
lanes (attempt 3) shortened the die by 52 um but left the strip as full, and the result was no better. A
region for the issue stage (attempt 4) must hold most of the strip's cells in half its length, which the
strip's height does not allow.

The outline goal needs a smaller top, not another arrangement of the same logic. The scoreboard's
1,024 bits and the broadcast registers make up most of the strip. Moving part of the scoreboard into the
lanes, or a second strip that takes the top's own horizontal routing, would change the architecture, and
neither was attempted.

5. Result
=========

R12's floorplan is kept. The pending list holds the die area of 40,208 um2 against the goal of 36,700 um2,
with this cause. The gate-ordered scan chains and the lower hold margin of attempt 2 were taken on to R12's
floorplan (run R14).
