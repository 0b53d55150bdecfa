===================================================
R12 Both levels rebuilt: one-pipe RTL, port buffers
===================================================

1. Run
======

Both levels were built again from the committed files on a new machine, from synthesis through every stage
to GDS and the hand-off views, with an empty build folder. The lane ran with 10 threads. The top ran with 4
threads to global route, and with 10 from detailed routing on. The top carries the four RTL changes of R11,
now merged, and three flow changes that R10 and a trial to global route called for.

2. Changes
==========

================================ ========================================== ==========================================
Miss                             Cause                                      Change
================================ ========================================== ==========================================
one pipe 63.1% of full-load      the top's slot-1 fields and reuse tags     the four top RTL changes of R11
power (R10)                      stayed clocked with slot 1 empty, and the
                                 lanes' idle write-data selects followed
                                 pipe 0
slew up to 0.403 ns at five      input buffers placed at their loads, up    port buffers moved beside their pins after
input buffers (R10)              to 130 um from their pins, so the ECO's    global placement (``port_buffers_at_pins``)
                                 hold buffers at the pins drove the wire
setup -5.9 ps from ``scan_en``   with its buffer at the east pin, one       the buffers of ``scan_en`` and
(trial)                          buffer drives the whole enable tree        ``test_mode`` stay where the placer put them
setup -31.8 ps from ``scan_en``  hold repair with setup violations allowed  the top's hold repair at global route
(trial)                          put a hold buffer at the ``scan_en`` port  keeps setup (``hold_keeps_setup``)
================================ ========================================== ==========================================

The trial at global route with all three flow changes gave setup +13.9 ps, hold +18.8 ps and no overflow,
with 243 hold endpoints repaired by 241 buffers.

3. Lane
=======

The lane's inputs are those of R06 but for the flow changes made since, so it was routed again rather than
taken from R06. Detailed routing ended with no violation and no antenna violation.

The lane's RTL, constraints and settings are R06's. Of the flow files it reads, only branches that the lane
does not take changed since, yet its figures differ from R06's, so the flow does not repeat a run bit for bit
on another machine at the same thread count. Detailed routing ended with no violation and no antenna
violation. Its whole sign-off run gave::

    SIGNOFF PASS fma_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================== ===================== =====================
Figure                          R06                   R12
=============================== ===================== =====================
Setup, sign-off (SS)            +13.8 ps              +64.1 ps
Hold, sign-off (FF)             +10.3 ps              +2.8 ps
Power                           13.27 mW              13.28 mW
IR drop                         0.24%                 0.24%
Cell area                       2,764 um2             2,772 um2
Wire length                     134,413 um            134,537 um
Mutants, all and control        27 of 30, 15 of 20    27 of 30, 15 of 20
=============================== ===================== =====================

Hold at +2.8 ps leaves little margin at FF. The top's views and the figures of sections 5 and 6 are built on
this lane.

4. Top: route and ECO
=====================

Synthesis gave 16,796 cells. Global placement moved 468 port buffers beside their pins, and placement
ended at +56.3 ps of setup with ideal clocks. The clock tree stage repaired 77 setup endpoints and put in
3,506 hold buffers (2,221 endpoints), for +16.9 ps of setup and +18.1 ps of hold. Global routing
converged with no overflow (19.8% of the resources used, M4 the busiest at 30.3%), with 177 slew buffers,
14 setup buffers and 29 cells resized, and 147 hold buffers for 143 endpoints, at +14.0 ps of setup and
+20.1 ps of hold in the flow's estimate. Detailed routing ended with no violation after 79 minutes.

Extraction then read a setup miss that the global route's estimate had hidden::

    Before repair, extracted
    worst slack max -37.0
    worst slack min 5.2
    tns max -37.0

The path runs from a head-slot warp select register of the issue stage through the scoreboard read and the
issue decision to ``uniform_read_enable``. The register's output drives ten loads at 129 ps of slew into a
BUFx5 and then a BUFx2 with nineteen loads at 187 ps, and a BUFx3 drives the last 35 ps of wire to the flop.
The ECO stage in force then repaired slew and hold only, so it was stopped, and setup repair was added to it
on the extracted routing, by sizing and threshold swaps (new buffers need a tree from the global routes,
which stopped the slew repair of R10). A trial on the routed database resized 7 cells (2 up, 5 to a lower
threshold) and reached +10.7 ps. The stage then read::

    After repair, before the new route
    worst slack max 10.7
    worst slack min 16.7
    tns max 0.0
    [INFO RSZ-0046] Found 39 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 27 hold buffers.
    eco: 73 nets changed

The top was routed again from its global routes. The router came down to 10 violations in the fifth pass and
held there for two passes before it ended with none, after 103 minutes.

5. Sign-off
===========

The top's pending row for slew was taken out once a run of the electrical and slack checks alone found no
miss, and the whole run was then made with ``--record``::

    SIGNOFF PASS flufftail: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` read the lane's whole run of section 3, and ``goals`` the sustained rate. The top's figures against
R10's are given in the following table.

=============================== ===================== =====================
Figure                          R10                   R12
=============================== ===================== =====================
Verdict                         SIGNOFF OPEN          SIGNOFF PASS
Setup (func, SS)                +21.3 ps              +5.9 ps
Hold (FF)                       +12.7 ps              +17.3 ps
Slew misses                     5 (worst 0.403 ns)    0
Shorts, opens, DRC markers      0, 0, 0               0, 0, 0
IR drop VDD, VSS                0.84%, 1.26%          0.84%, 1.25%
Power, full load                62.89 mW              62.71 mW
Cell area                       2,903 um2             2,952 um2
Wire length                     196,912 um            199,444 um
Synthesized cells               16,730                16,789
=============================== ===================== =====================

The setup margin is thin: the worst path is the one that the ECO repaired, from the head slot's warp select
through the issue decision to ``uniform_read_enable``. The flow's own report of the finished top gave +5.9 ps
as well. The top's mutants give 28 of 30 and 18 of 20 in control, and the survivors are R11's: ``u_collect_pair``'s bank 1 enable held at 1, ``test_enable``
stuck at 1 at a lane write-port gate, ``lane_reset[2]`` stuck at 0 and ``head_valid`` stuck at 1 in the lane
enable. Power and IR drop rest on the fakeregfile macros' typical-only views and are estimates, and so are
the slack figures of paths through those macros.

6. Own checks on the final netlists
===================================

========================================= ============================================== ========
Check                                     Result                                         Verdict
========================================= ============================================== ========
Scan shift                                20 chains, 11,949 flops (lane 4 chains, 2,321) pass
Four-state reset simulation               0 unknown of 4 outputs, 32 block inputs, 38     pass
                                          macro enables and 337 gate enables
Clock gating                              99.7% of 11,953 flops, top's own 98.6%, each   pass
                                          pipe 100%
SLVT share                                15.7% of 101,075 cells, lane 14.8%             pass
Clock insertion and skew, SS              406.9 ps, 95.2 ps                              pass
Clock insertion and skew, FF              262.4 ps, 52.1 ps                              pass
Flat timing func SS                       setup +5.9 ps, hold +10.3 ps, no slew miss     pass
Flat timing func FF                       setup +301.4 ps, hold +9.2 ps                  pass
Flat timing shift SS and FF               hold +33.1 ps and +12.0 ps                     pass
Utilization, strip                        32.5% placed, 37.2% routed                     pass
Utilization, die (no limit)               44.7% placed, 48.3% routed                     -
Utilization, lane                         54.8% placed, 58.4% routed (window 48-58%)     routed over
Power ratios at TT                        idle 6.5%, one pipe 60.0% of 40.346 mW         pass
========================================= ============================================== ========

The one-pipe run takes 24.207 mW of 40.346 mW, which is 59.998%: the ratio passes with no margin to speak of,
and it rests on the macros' typical views. R11's estimate at the clock tree was 59.7%, and the routed
netlists add about 0.3 points, as they did in R08. The idle run takes 2.627 mW (6.5%). The lane's routed
utilization is over the window that the specification sets for the first placement, as in R06.

The clock skew at SS is 95.2 ps of the 100 ps allowed. The top's latest registers arrive at 406.9 ps and the
lanes' earliest at 311.7 ps. Inside the lane alone, ``report_clock_latency`` on its final database gives 224
to 314 ps at SS (90 ps of skew), over the lane's budgets of 300 ps and 40 ps in the specification's clock
budget; the flat limits hold.

7. Not run or not checked
=========================

The bank-enable script (``make bank-enables``) ran on the RTL bench: no read, write or port clock pulse
without an access at any of the 19 macros in the 8 runs. It was not run on the final netlists. The ECO stage's setup repair was tried on this run's routed database only. The layout picture is
``flufftail_route.png``, drawn without M8, M9 and the vias to them. The top ran to global route with 4
threads and from detailed routing on with 10, and the lane with 10, while make's default is 6, so a rebuild
with the default does not repeat these figures bit for bit.
