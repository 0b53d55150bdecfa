==================================================
R01 First synthesis and the reuse cache size
==================================================

1. Run
======

Both levels were synthesized by ``make synth-fma_lane synth-flufftail`` (Yosys with ABC mapping for delay on
the ASAP7 SS libraries, LVT, RVT and SLVT allowed) with ``REUSE_ENTRIES`` set to each of 1 to 4 in the
package. Every setting from 2 up meets the sustained rate of 7.0 (7.11 lane-FMAs per cycle, specification
section 9). The counts are given in the following table.

=============== ============= ============= ================ ================
REUSE_ENTRIES   Lane cells    Top cells     Lane SLVT        Top SLVT
=============== ============= ============= ================ ================
1               15,749        14,735        -                -
2               16,421        15,496        19.1%            23.6%
3               16,793        16,217        -                -
4               17,183        16,907        18.2%            23.5%
=============== ============= ============= ================ ================

2. Decision
===========

The lane comes nearest its estimate of 22,000 cells with 4 entries, so ``REUSE_ENTRIES`` is 4. The lane is
still 22% under the estimate at 4 entries, because the FMA pipes came out smaller than planned (4,971 cells
each). The top is 47% over its estimate of 11,500 at 4 entries. The scoreboard alone takes about 5,500 cells
(1,024 flops with their update and row-read logic), and the top's ceiling of 23,000 cells is not at risk.

The top's SLVT share is 23.5% after synthesis, close to the limit of 25%. If repair raises it past the limit,
SLVT leaves the mapping libraries of the top.
