===================================
R07 Top routing: strip and macros
===================================

1. Run
======

The top was taken from its synthesized netlist (unchanged since R06) through every stage to sign-off, on the
lane's views from its routed database (R06). Floorplan to global route ran with 4 threads, detailed routing
with 10, and the rest with the thread count named in section 4. Every trial below started from the
floorplan, and each was judged at global route or in the first iteration of detailed routing.

2. Strip height
===============

R06 planned a register copy of each lane input above its own lane, on the reading that the broadcast nets
kept their trunks at the height of the lane pins. A count of the nets that cross the strip on the placed
top (25.92 um strip, ``4_cts``) showed that the cause is the strip's capacity, not the broadcast alone. The
strip is the top's only horizontal routing, and the following table gives the nets whose pins lie on both
sides of a vertical cut.

=============== ============= ===============================
Cut at x (um)   Nets across   Of them, broadcast to the lanes
=============== ============= ===============================
15              145           14
45              446           216
120 (centre)    780           232
165             939           234
178             942           234
225             197           14
=============== ============= ===============================

About 700 of the nets at x = 178 um are the top's own, most of them driven by placement buffers with a mean
span of 50 um. A register copy for each lane would have added some 750 flops and left every one of those
nets, and the copies' own inputs, crossing the same cut. The RTL was therefore left as it is, and the strip
was made taller. Trials from the same netlist gave the following results.

======== =================================== ============================== =========================
Strip    Macros                              Global route                   Detailed route
======== =================================== ============================== =========================
30.24    R90, queues at the centre           not converged, 50 iterations   -
34.56    R90, queues at the centre           0 overflow, 7 iterations       stopped, ``DRT-0255``
34.56    uniform MY, queues R90 at centre    0 overflow, 5 iterations       stopped, ``DRT-0255``
34.56    upright, queues at the centre       not converged, stopped         -
38.88    R90, queues at the centre           0 overflow, 6 iterations       -
38.88    upright, queues at the centre       not converged, stopped         -
43.2     upright, queues at the centre       0 overflow, 7 iterations       -
34.56    upright, queues at the east end     0 overflow, 4 iterations       stopped, ``DRT-0255``
34.56    as above, ``clk`` moved, 10 threads not converged, stopped         -
38.88    upright, queues at the east end     0 overflow, 5 iterations       see section 4
======== =================================== ============================== =========================

3. Macro pins and the clock pin
===============================

The first detailed route at 34.56 um stopped in its first iteration::

    [ERROR DRT-0255] Maze Route cannot find path of net net3646 in worker of routeBox ( 23940 151620 ) ( 27930 155610 ).
    Failed to find a path between pin u_uniform.u_macro/raddr_in[1] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 119700 159600 ) ( 123690 163080 ).

Three pins of the uniform macro and the ``clk`` port had no path. The macros' pins are 24 nm squares on M4
along one edge, with M1 to M3 obstructed under the whole macro. At R90 the pins all lie on one M4 line, so
each must leave through a via to M5, and a few found no way past their neighbours and the grid. The uniform
macro was turned upright at MY, its pins facing east, and the ``clk`` pin was moved 0.864 um west, away from
the via stack of a strap pair that stood 0.1 um from it (taken at first for the cause). The next detailed
route routed the uniform macro, and stopped on three pins of a queue macro (``u_queue.u_slot1.u_macro/wclk``, ``rdata_out[19]``,
``wdata_in[19]``). With all three macros upright, global routing did not converge with the queues at the
centre, at 34.56 or 38.88 um. There an upright queue takes half the strip's height where 780 nets cross it.
At 43.2 um it converged. The east end of the strip, where about 200 nets cross, takes the queues at less
cost, so the queues and the scheduler pins above them moved there, and global routing converged at 34.56 um.

The same floorplan placed with 10 threads in place of 4 did not converge in global routing, so the 34.56 um
strip leaves no margin, and the strip was made 38.88 um tall.
There global routing converged in 5 iterations, with setup at +21.2 ps and hold at +14.9 ps (SS, flow
figures with the scan enable paths included).

Detailed routing of the 34.56 and 38.88 um strips stopped on ``clk`` again, with the pin moved twice more.
The pin stood 0.016 um off the M7 tracks (0.016 um offset, 0.064 um pitch) in every one of these floorplans,
as it had at the start, since it was snapped to the pitch alone. That is the cause found for every ``clk``
failure. The pin now sits on the M7 track nearest the centre, as the lane's pin sits on an M5 track.
