======================================
R02 First placement of both levels
======================================

1. Run
======

``make place-fma_lane``, ``make abstract-fma_lane`` and ``make place-flufftail`` with ``REUSE_ENTRIES`` at 2,
scan flops swapped in at the floorplan, 5% OCV derates on cells and nets, 10% on the fakeregfile macros,
30 ps setup and 8 ps hold uncertainty, ideal clocks. The top was placed with the lane's LEF and SS timing
model from this run.

2. Strip height
===============

With the planned strip of 16 um the top's own cells and macros filled 70.8% of the strip at the floorplan,
against the target of 53%. The top has 35% more cells than its estimate (R01). The strip was raised to
21.6 um, which gave 53.5%, and the die became 240.192 x 150.12 um against the planned 241 x 144 um.

3. Results
==========

Both levels met setup at SS in ``func`` and ``shift``. The worst paths are on ports and the issue decision.

    lane  3_place: tns max 0.00  wns max 0.00  worst slack max 103.26  worst slack min -10.71
    top   3_place: tns max 0.00  wns max 0.00  worst slack max 139.56  worst slack min 12.30

The lane's worst register-to-register path, in pipe 1's first FMA stage, had +352.7 ps. The worst hold
slack, -10.7 ps on ``read_enable[0]`` into a bank's ``ren_in`` (the macro wants 50 ps of hold), comes before
the clock tree and hold repair.

================================ ============ ============
Figure                           Lane         Top
================================ ============ ============
Utilization at the floorplan     51.6%        53.5% strip
Die utilization, flat            -            46.5%
Cell area after placement        2,404 um2    2,435 um2
SLVT share after placement       13.1%        15.8%
================================ ============ ============

4. Not checked
==============

Global routing, the clock tree, hold repair and IR drop were not run. The flow's own timing in ``shift``
leaves registers behind a clock gate whose test pin is held at 1 untimed, which sign-off times.
