=================================================
R04 Placement with four reuse entries per slot
=================================================

1. Run
======

The same flow as R02 after ``REUSE_ENTRIES`` was raised from 2 to 4 (R01). The bench passed all eight runs
with 4 entries and printed ``FIGURE fma_per_cycle 7.111``.

2. Results
==========

The lane still meets setup. The top misses by 0.6 ps on the issue decision, from the head register's warp
select through the reuse-tag lookup to a reuse-load broadcast register::

    Startpoint: u_issue.g_head_slot[1].warp_select[14]_reg
    Endpoint: reuse_load[21]_reg (rising edge-triggered flip-flop clocked by clk)
                                1109.9   data required time
                               -1110.5   data arrival time
                                  -0.6   slack (VIOLATED)

The miss is within the target of 5% of the period (-59 ps) for placement. The path grows with the number of
entries, because every entry's tag is compared. Registering the tag update one edge later, as was done for
the scoreboard's set, is the fix to try if the clock tree does not absorb it.

The figures before and after are compared in the following table.

================================ ============== ==============
Figure                           R02, 2 entries R04, 4 entries
================================ ============== ==============
Lane cells after synthesis       16,421         17,183
Top cells after synthesis        15,496         16,907
Lane worst setup slack           +103.3 ps      +144.2 ps
Top worst setup slack            +139.6 ps      -0.6 ps
Lane utilization, floorplan      51.6%          54.4%
Strip utilization, floorplan     53.5%          57.7%
Die utilization, flat            46.5%          49.2%
Lane cell area after placement   2,404 um2      2,594 um2
Top cell area after placement    2,435 um2      2,654 um2
================================ ============== ==============

3. Open
=======

The strip is now at 57.7% and the lane at 54.4%. The outline is to be set for 53% at RTL freeze, which will
make the strip about 23.5 um tall.
