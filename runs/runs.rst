=====================
Flufftail-FMA Runs
=====================

1. Run table
============

Every run that decided something is listed in the following table. Slacks are at SS in ``func`` with ideal
clocks unless noted, and the area is standard-cell area. No run has reached global routing yet, so overflow
and DRC counts are not available.

====== ========================= ============ ========== ========== ========== ============ ========== ============
Run    Level, setting            Stage        WNS (ps)   TNS (ps)   Hold (ps)  Overflow     DRC        Area (um2)
====== ========================= ============ ========== ========== ========== ============ ========== ============
R01    lane, reuse 1 to 4        synthesis    -          -          -          -            -          see R01
R01    top, reuse 1 to 4         synthesis    -          -          -          -            -          see R01
R02    lane, reuse 2             placement    0 (+103.3) 0          -10.7      not run      not run    2,404
R02    top, reuse 2              placement    0 (+139.6) 0          +12.3      not run      not run    2,435
R03    bench, reuse 2            RTL          -          -          -          -            -          -
R04    lane, reuse 4             placement    0 (+144.2) 0          -10.7      not run      not run    2,594
R04    top, reuse 4              placement    -0.6       -0.6       +11.9      not run      not run    2,654
R05    bench and mutants         RTL          -          -          -          -            -          -
====== ========================= ============ ========== ========== ========== ============ ========== ============

A WNS of 0 is given with the worst setup slack in parentheses. The hold figures are before clock tree
synthesis and hold repair.
