===========================================
R06 First pass through routing and sign-off
===========================================

1. Run
======

The flow was taken past placement at both levels: scan stitching after global placement, clock tree
synthesis with setup and hold repair (``4_cts``), global routing with repair on its parasitics
(``5_1_global_route``), fill and detailed routing (``5_2_route``), and extraction, GDS and the hand-off views
(``6_finish``). The lane ran with 10 threads, the top with 6 and 8. The lane's views were written from its
routed database, one OpenROAD session for each corner, and the top was built on them.

2. Lane
=======

2.1 Clock tree
--------------

The first tree put 77 delay buffers on the load-capture branch and reached 485 ps at SS. The cause was the
RTL's ``ICGx1`` in front of each bank clock pin, which took 170 ps into the macro's 25 fF, so the tree
builder delayed every other branch to match. Every gate is now resized before the tree (``ICGx2`` of the
fastest flavour, ``ICGx4`` where the gate drives a macro clock pin), and the tree uses SLVT buffers with the
clock wire estimate of M5. The lane's insertion then fell to about 295 ps, as the budget of 300 ps asks.

A second finding was that ``report_clock_latency`` with both corners loaded prints the FF minimum against
the SS maximum, which read as 257 ps of skew. The skew inside the lane at SS is 47 ps by sign-off.

2.2 Results
-----------

The lane routed clean in 37 minutes of detailed routing. The figures of each stage are shown in the
following table (flow figures at SS, sign-off figures from the whole ``signoff run``).

=============================== ================= ================= =================
Figure                          Placement         Global route      Sign-off, routed
=============================== ================= ================= =================
Worst setup slack               +38.4 ps (4_cts)  +10.4 ps          +13.8 ps (SS)
Worst hold slack                +11.1 ps (4_cts)  +15.0 ps          +10.3 ps (FF)
Global route overflow           -                 0                 -
Router violations               -                 -                 0
Hold buffers                    1,878             +33               -
Clock insertion at SS           -                 -                 254 ps
Clock skew                      -                 -                 47 ps
Power, sustained workload       -                 -                 13.27 mW
IR drop                         -                 -                 0.24% (limit 0.8%)
Utilization                     54.8%             -                 58.3%
Cells (logic)                   -                 -                 16,407
=============================== ================= ================= =================

The whole sign-off run of the lane passed every layout, timing, DRC, LVS, equivalence and crossing check.
It failed only where the bench failed: the ``resets`` run stopped on a case then being written, so bench,
gate-level simulation, coverage and mutants did not pass in that run. Power and IR drop passed in a second
run once ``power.workload`` named the run as ``test=workload``. DRC ran on 36 of the die's 78 windows and
left 20,830 markers in 13 rules that stock blocks break too.

3. Top
======

3.1 Clock tree
--------------

The tree builder treats the top's 79 clock gates as macro sinks beside the lanes. With the lane model's
insertion delay it then put a delay chain under every gate (651 delay buffers with the placed lane model).
Every sink of ``clk`` except the lane clock pins now moves behind one buffer at the clock port before the
tree is built, so that branch is delayed as a whole (79 delay buffers). The arrivals at SS, with estimated
parasitics, were 97 to 120 ps at the lane clock pins and 330 to 426 ps at the top's registers, against
195 to 254 ps inside a lane.

3.2 Pin access
--------------

Global routing stopped with::

    [ERROR DRT-0073] No access point for u_lane0/clk (fma_lane).

The lane's clock pin was snapped to 0.048 um but lay 0.036 um off the M5 track grid (offset 0.012 um). The
lane floorplan now puts it on a track.

3.3 Global route
----------------

With the 21.6 um strip, global routing ran its 50 extra iterations and began a second round without
removing the overflow. The congestion report after the first pattern route held 55,208 units of horizontal
overflow in lane tiles, where the capacity is 0, 12,000 within 5 um of the lanes' north edge. The nets were
the broadcasts to the lane pins, each one driver and four lane pins spread over the die::

    net2313: u_lane3/operand_source[22] u_lane2/operand_source[22] u_lane1/operand_source[22]
             u_lane0/operand_source[22] place2313/Y

The placer had also filled the channels with top cells, whose nets to other channels can only cross a
lane. Three changes followed: the channels lost their rows and taps, the strip grew from 21.6 to 25.92 um,
and a band of 3.24 um above the lanes was kept free of cells for the trunks of the broadcast. The strip
stood at 48.5% after placement before the band was taken out.

4. Open
=======

The top's routed result and its sign-off run follow in section 5 once they exist. The lane's bench,
gate-level simulation, coverage and mutants are to be run again when the ``resets`` case passes.
