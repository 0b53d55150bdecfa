===================================
R07 Top routing: strip and macros
===================================

1. Run
======

The top was taken from its synthesized netlist (unchanged since R06) through every stage to sign-off, on the
lane's views from its routed database (R06). Floorplan to global route ran with 4 threads, and detailed
routing and the later stages with 10. Every trial below started from the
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
route routed the uniform macro, and stopped on three pins of a queue macro
(``u_queue.u_slot1.u_macro/wclk``, ``rdata_out[19]``, ``wdata_in[19]``). With all three macros upright, global routing did not converge with the queues at the
centre, at 34.56 or 38.88 um. There an upright queue takes half the strip's height where 780 nets cross it.
At 43.2 um it converged. The east end of the strip, where about 200 nets cross, takes the queues at less
cost, so the queues and the scheduler pins above them moved there, and global routing converged at 34.56 um.

The same floorplan placed with 10 threads in place of 4 did not converge in global routing, so the 34.56 um
strip leaves no margin, and the strip was made 38.88 um tall. There global routing converged in 5 iterations, with setup at +21.2 ps and hold at +14.9 ps (SS, flow
figures with the scan enable paths included).

Detailed routing of the 34.56 and 38.88 um strips stopped on ``clk`` again, with the pin moved twice more.
The pin stood 0.016 um off the M7 tracks (0.016 um offset, 0.064 um pitch) in every one of these floorplans,
as it had at the start, since it was snapped to the pitch alone. That is the cause found for every ``clk``
failure. The pin now sits on the M7 track nearest the centre, as the lane's pin sits on an M5 track.

4. Routed top
=============

With the ``clk`` pin on its track, detailed routing of the 38.88 um strip ended after 21 iterations with no
violation (about 105 minutes with 10 threads). The first iterations left 14,548 and 4,467 violations, and the
last 32 took 13 stubborn-tile iterations. Finish, GDS and the views followed. The figures are shown in the
following table (flow figures with both corners loaded, sign-off figures from the whole ``signoff run``).

=============================== ======================= ==========================================
Figure                          Flow                    Sign-off or own script, routed
=============================== ======================= ==========================================
Worst setup slack, func         +15.1 ps                +15.1 ps (flat, SS)
Worst hold slack, func          +12.9 ps                -6.6 ps (FF, 8 endpoints, ld_reg[5])
Worst setup slack, shift        -                       -1.88 ns (clk_reg chain ports, see below)
Global route overflow           0                       -
Router violations               0                       3 shorts at the east edge
Hold buffers                    2,605 + 78              -
Clock insertion and skew, SS    -                       383 ps and 90 ps (flat, limit 595 and 100)
Clock insertion and skew, FF    -                       246 ps and 59 ps (flat)
Power, sustained workload       -                       62.85 mW
IR drop                         -                       VDD 2.35%, VSS 3.40% (limit 1.6%)
Strip utilization               32.1% (placement)       35.6% (routed)
Die utilization, flat           44.6% (placement)       47.8% (routed)
=============================== ======================= ==========================================

The whole run ended with::

    SIGNOFF FAIL flufftail (not signed off): 8 passed; failed: gatesim, equiv, rtl, structure, placement,
    macros, grid, antenna, power, corners, parasitics, clocks, sdc, constrained, exceptions; open:
    crossings, routing, ir, drc, lvs, slack, electrical, record

Every check in the failed list passed its own items and failed only on a pending row that nothing failed
under any more, so those rows were removed. Bench, coverage, mutants, design, size, levels and goals passed.
The open checks are the top's real misses, each now in ``signoff/pending`` with its figure.

- routing, lvs and drc: ``scan_in[4]``, ``scan_out[2]`` and ``scan_en`` are shorted to VSS on M4 at the east
  edge (x 240.11 um, y 131.8 to 133.9 um), and DRC marks the same places (M4.AUX.3). The cause is the last M5
  VSS strap of the strip's grid, which lies on the east edge (x 240.0 to 240.12 um) with its via stacks down
  to the rails in every row, so that the M4 pins placed at that edge touch the vias' M4 pads. The grid must
  stop short of the pin edge, or the pins keep clear of that strap. DRC also marks 64 M7 shapes wider than
  640 nm in x (M7.W.2), whose cause has not been found yet.
- slack: hold at FF misses by 6.6 ps on 8 endpoints from ``ld_reg[5]``. In shift, setup misses by 1.88 ns
  from ``scan_in[19]`` and to ``scan_out[19]``. Those are the ports of the clk_reg chain, which the
  interface constraints time against clk, so the clk to clk_reg crossing bound of 1,176 ps applies to them.
- crossings: with entries for the resets, the request and acknowledge synchronizers, the held request and
  read data, and ``test_mode``, a run of crossings alone passed 6 of 7 items. The last is the same chain
  end, ``port_wdata`` to ``scan_out[19]``.
- electrical: 140 pins at SS exceed the 0.32 ns slew limit after extraction. The ``rst_n`` net into the core
  reset synchronizer has 4.2 ns, because the port moved to the east end with the scheduler pins, and the
  rest have 0.32 to 0.44 ns.
- ir: the drop peaks at the queues in the north-east corner, far from the bumps of the row at y 125 um. A
  bump map shifted to rows at y 42, 92 and 142 um gave VDD 2.85% and VSS 2.42%, no better, and was not kept.

The project's own scripts on the final netlists gave the following. The scan shift simulation passed on all
20 chains (11,947 flops). The four-state reset simulation passed. Gating coverage is 99.7% for the whole
block, SLVT is 15.9% of 99,156 cells, and clock insertion and skew passed at SS and FF. Flat timing failed
on hold (func SS -2.9 ps, func FF -6.3 ps, TNS -29.0 ps) and on shift setup (the chain ports above). The
power-ratio script (TT, the idle, one-pipe and sustained runs on the final netlists) gave 40.51 mW of
standard-cell power at full load, idle at 6.1% (limit 15%) and one pipe at 63.1% (limit 60%), a miss. The
placed estimate of R06 was 59.0%, without the clock tree, which takes 8.35 mW of the one-pipe run.

.. image:: flufftail_route.png

5. Not done
===========

No ECO has been run on the routed top. The misses above call for repair of slew and hold on the routed
database, the chain ports' constraints, and a look at the east-edge shorts and the M7 widths. The one-pipe
power ratio calls for an RTL change to the gating, so RTL freeze and the outline for locking remain open.
