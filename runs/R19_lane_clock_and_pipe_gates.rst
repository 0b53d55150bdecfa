==========================================================
R19 Lane clock balance and pipe side gates (lane trials)
==========================================================

1. Aim
======

Two items of the closure stay open after R17 and R18, both in the lane:

- The lane's own clock skew: R18's routed lane spans 234.1 to 294.0 ps at SS from its clock pin, 59.9 ps
  without derates, against the specification's 50 ps lane budget (section 11.1).
- One busy pipe per lane takes 59.4% of full-load standard-cell power against the 58% goal. A gate above the
  idle pipe's side could take at most 0.395 mW of the one-pipe run on R16's tree (R17 record, section 4).

R19 tries both on the lane alone, on branch ``lane-clock-balance``, and judges each at the lane's global route
or after its ECO stage. The one-pipe ratio is estimated by timing each trial lane under R17's final top.

2. Lane clock balance in a lane ECO stage
=========================================

2.1 Change
----------

Commit ``1291d38``:

- The lane gets the ECO stage that the top has (``flow/lib/eco.tcl``), with ``flow/fma_lane/eco_setup.tcl``
  and the top's small repair margins. Both levels now finish from their ECO stage's database.
- ``flow/lib/clock_balance.tcl`` balances a level's own sinks as well as the top's partitions: without
  ``clock_balance_roots``, every register and macro clock pin of the clock is put in a group by the delay
  buffers above it, the estimate is the span of their arrivals, and the tree builder's delay buffers are taken
  out one at a time while the estimate falls by at least 2 ps, as at the top.
- The ECO's setup repair no longer takes buffers out (``-skip_buffer_removal``): on the lane it tried to take
  one out of the scan enable's tree and stopped with RSZ-0074, since taking a buffer out needs the tree from
  the global routes that adding one does.

2.2 Trial on R18's routed lane
------------------------------

The ECO stage was run on a copy of R18's routed lane (``5_2_route.odb``) at 10 threads, then the finish stage.
Clock arrivals below are from the lane's clock pin at SS without derates, on the extracted final lane, by a
session that walks the tree (the script is not in the repository).

In R18's lane the load buffer, on the lane's root clock ahead of the block gate, hangs behind eleven delay
buffers and ends 11.4 ps after the latest register under the block gate. The balance took out four delay
buffers: two of the load buffer's eleven, one above 686 sinks below the block gate and one above 416.

=================================== ============== ==============
Figure (lane alone, SS)             R18            R18 + lane ECO
=================================== ============== ==============
Balance estimate (derated)          62.9 ps        38.6 ps
Clock arrival, registers and banks  234.1-294.0 ps 234.1-272.4 ps
Skew without derates                59.9 ps        38.3 ps
Setup, extracted, before repair     +1.9 ps        -20.6 ps
Setup, hold at SS (finish stage)    +1.9, +39.1 ps +33.4, +18.7 ps
Nets changed, reroute               -              23, 0 violations
=================================== ============== ==============

The first column of the setup row is R18's routed lane as the ECO stage reads it, and the second the same
lane after the balance: -20.6 ps, on the scan enable's path into a pipe operand register whose clock the
balance moved 25.5 ps earlier. The repair resized 15 cells (8 larger, 7 to a faster threshold) and the stage
read +27.2 ps after it, with 5 hold buffers.

The power estimate of section 5 puts the change at 0.07 to 0.08 mW of the four lanes in each busy run: the
one-pipe ratio goes from 59.36% to 59.25%.

3. Pipe and slot gates below the block gate (failed at global route)
=====================================================================

Commit ``9822f31`` put one clock gate above each pipe's five stage gates, inside the pipe, and one above the
operand and reuse gates of each pipe's three slots, inside the operand collector, each open while any gate
below it is. The lane's design, bench and coverage checks passed on it (3 of 3). The lane was built from
synthesis to global route at 10 threads, with the lane ECO stage of section 2:

=================================== ============== ==============
Figure (lane)                       R18            Gates below
=================================== ============== ==============
Delay buffers after the tree stage  40             69
Clock latency at SS (derated, tree) 221.9-319.6 ps 259.9-345.4 ps
Global route: overflow              0              0
Global route: setup                 +11.3 ps       -36.2 ps
Global route: setup TNS             0              -450.7 ps
=================================== ============== ==============

The new gates add a gate level above the stage and slot gates, so the tree builder delayed every other
branch to match, with 29 more delay buffers, which run in every busy run. The pipe gates sit high in the tree
(clock at 165 ps), and ``test_mode`` reached their SE pins 36.2 ps late after the repair. Judged at global
route the change was taken out again (commit ``fc86070``) and not routed.

4. Pipe side gates beside the block gate
========================================

4.1 Change
----------

Commit ``df71539`` gives each pipe side, the five stage gates of one pipe and the operand and reuse gates of its
three slots, a gate of its own beside the block gate, enabled by ``lane_enable`` and by any enable of that
side's gates (``rtl/fma_lane.sv``; the pipe and the operand collector give their sides' activity out and take
their sides' clocks in). A side's gates are clocked as before only while the lane is enabled and their own
enable is high, and each side's enable holds while any of them is, so every register sees the same clock
edges as before; the tree gains no gate level. The specification's section 7.4 says so. The lane's design,
bench and coverage checks of sign-off passed on it (3 of 3).

4.2 Lane
--------

The lane was built from synthesis to GDS with the ECO stage of section 2, at the pinned 10 threads, and signed
off alone (``signoff run signoff/fma_lane.toml``):

=================================== ============== ==============
Figure (lane)                       R18            Side gates
=================================== ============== ==============
Delay buffers after the tree stage  40             32
Global route: overflow              0              0
Global route: setup, hold           +11.3, +14.9   -21.0, +13.9
Hold buffers at global route        71             169
ECO: balance estimate (derated)     -              55.6 to 49.5 ps
ECO: setup before and after repair  -              -20.4, +24.0 ps
ECO: nets changed, reroute          -              43, 0 violations
Clock arrival, no derates, SS       234.1-294.0 ps 222.3-270.1 ps
Skew without derates                59.9 ps        47.8 ps
Sign-off: result                    PASS, 28       PASS, 28
Sign-off: setup, hold               +37.4, +13.2   +52.8, +9.6
Sign-off: clock skew, port skew     60.3, 30.3 ps  46.0, 27.6 ps
Sign-off: clock arrival at SS       257.3 ps       244.1 ps
Sign-off: power (mW), IR drop       13.16, 0.20%   13.16, 0.18%
=================================== ============== ==============

Global route ended at -21.0 ps on ``scan_enable``'s path into pipe 1's first stage: the hold repair put in
169 buffers against R18's 71 and slowed the scan enable's tree after the setup repair had met it. The ECO
stage met it again by sizing the scan enable's tree (+24.0 ps). The lane meets its 50 ps skew budget on both
measures, with 2.2 ps to spare on the nominal one.

The lane's own checks of ``make signoff`` were run on its final netlist and databases: gating (all 2,321
flops behind gates, each pipe's 599 and 598 too), SLVT share (15.5% of 19,737 cells), utilization at
placement (54.9%), scan shift (4 chains of 580 flops) and the four-state reset simulation (none of the 64
clock gate enables and 8 macro enables unknown after reset) all pass. The checks that need both levels did
not run on it.

5. One-pipe power, estimated under R17's top
============================================

Each trial lane's final netlist and extraction was put under R17's final top (``scripts/power_ratios.py``
with ``TOP_NETLIST``, ``TOP_SPEF``, ``LANE_NETLIST`` and ``LANE_SPEF`` naming them), and the bench's three runs
were simulated on the flat netlist and timed at TT. These are estimates: the top is R17's, built against R16's
lane model, and the fakeregfile macros have typical views only.

=================================== ========= ========= ========= ========= =========
Lane under R17's top                Full mW   One mW    Idle mW   One/full  Idle/full
=================================== ========= ========= ========= ========= =========
R18's lane                          39.838    23.646    2.055     59.36%    5.16%
R18's lane with the lane ECO        39.770    23.564    2.023     59.25%    5.09%
Side gates with the lane ECO        39.843    23.057    2.123     57.87%    5.33%
=================================== ========= ========= ========= ========= =========

With the side gates the clock network's share of the one-pipe run falls from 7.737 to 7.256 mW and of the
full-load run rises from 11.067 to 11.153 mW; the one-pipe run falls by 0.589 mW in all. Idle rises by
0.068 mW, since the two side gates of each lane hang on the lane's root clock ahead of the block gate. The
one-pipe ratio comes to 57.87% against the 58% goal, within 0.13 points, on an estimate; only a run of both
levels with the side gates gives the figure.

6. The top on the side-gate lane, to global route
=================================================

The top was built on the side-gate lane's abstract, from synthesis to global route at the pinned 4 threads, in
the same build folder (commit ``df71539``):

=================================== ============== ==============
Figure (top)                        R18            R19
=================================== ============== ==============
Cells after synthesis               17,026         17,026
Hold buffers at the tree stage      901            849
Global route: overflow              0              0
Global route: setup                 +14.0 ps       +9.8 ps
Global route: hold (closing report) -2.2 ps        +7.1 ps
=================================== ============== ==============

Its detailed route was started at 14 threads beside R18's top route and stopped after an hour, at 842
violations after its fourth pass, so that R18's route could end first on the whole machine. The top's stages
up to global route are kept; its route runs again from its start.

7. What was run and what was not
================================

- Run: the lane ECO stage on R18's routed lane; the cascaded gates to global route; the side-gate lane from
  synthesis through the lane's whole sign-off; the three power estimates under R17's top; the top on the
  side-gate lane to global route.
- Not run: the side-gate top's detailed route to its end (stopped, above), its ECO stage and sign-off, the own checks on
  both levels (flat timing, clock insertion, power ratios on the new top), and the views. The one-pipe ratio
  of 57.87% and the lane's skew of 46.0 ps therefore rest on the lane alone and on R17's top.

8. Route ahead of the ECO stage, and the merge
==============================================

With an ECO stage at both levels, the route stage's wires are all taken out and routed again, and R18's top
route spent its passes 13 to 63 between 5 violations and 1 (R18 record, section 2.3). Commit ``f8e4d25``
stops the route ahead of the ECO stage after 12 passes (``route_stage_end_iteration``); the ECO stage's own
route keeps 64. This was not run before the merge.

The branch was merged into ``main`` at commit ``0c5b55e``, so that the release run is one clean run of
``main`` with these changes.
