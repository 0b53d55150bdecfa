==========================================
R10 Top: M9 grid, lane pin slew and ECO
==========================================

1. Run
======

The top was taken again from synthesis through every stage, on the lane's views from its routed database
(R06), with three changes that R08's results called for. Synthesis to global route ran with 4 threads, and
detailed routing and the later stages with 10. The RTL is R08's.

2. Causes and fixes
===================

================================ ========================================== ==========================================
Miss in R08                      Cause                                      Fix
================================ ========================================== ==========================================
IR drop on VSS 2.14% at the      each 16 um bump pad fed the one M9 strap   M9 pairs every 6 um at 1.8 um, so that a
north-east queue                 of its net under it, and M9 pairs stood    pad lands on two or three straps of its
                                 12.5 um apart                              net, and bumps on a 50 um lattice
slews up to 0.58 ns at lane      the lanes' timing models carry no slew     ``set_max_transition 320`` on the whole
input buffers (flat timing)      limit on their input pins, so neither      top design, so that repair and sign-off
                                 repair nor sign-off judged the broadcast   hold the lane pins to the kit's limit
                                 nets at the lane pins (up to 570 ps)
flat hold -5.8 ps from ld_reg    flat timing counts port budgets from the   the ECO stage repairs input hold against
                                 mean over all registers, 14 ps before      an input 20 ps earlier than the SDC's
                                 the mean over the top's own (333 against   reference, and puts the constraint back
                                 347 ps at SS)
================================ ========================================== ==========================================

Before the run, each change was tried on R08's databases. The grid was built again on R08's routed top with
its M8 and M9 changed, and the drop was read with sign-off's own analysis script and bump points:

=============================================== ============ ============
Grid on R08's routed top                        VDD drop     VSS drop
=============================================== ============ ============
R08: M9 1.6 um, pairs every 12.5 um             1.28%        2.14%
M9 2.0 um, pairs every 6 um                     0.78%        1.18%
M9 1.8 um, pairs every 6 um, bumps on lattice   0.85%        1.29%
=============================================== ============ ============

The M9 width stays under the deck's 2 um limit. With the design slew limit, a session on R08's final
netlists found 171 lane input pins over 320 ps in the top's own view, all on nets that one buffer drives to
the same pin of three or four lanes. The ECO stage with the input offset, run on R08's routed top, found 33
hold endpoints and added 13 buffers.

The flat timing script now judges slew and capacitance, and it failed on R08's final netlists with 178 pins
over the limit. The power-ratio script now fails on any cell that leaks over 1 uW, and it failed on a copy
of the library with the leakage of AND4x1 scaled up 10,000 times (50 readings over the bound).

3. Route and ECO
================

Global routing converged with no overflow at +17.7 ps of setup and +16.4 ps of hold in the flow's
estimate, with 138 slew buffers. Detailed routing ended with no violation. The ECO stage read::

    Before repair, extracted
    worst slack max 20.6
    worst slack min -0.8
    [INFO RSZ-0046] Found 28 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13 hold buffers.
    eco: 34 nets changed

The top was routed again with no violation, and the final report gave +21.3 ps of setup.

4. Sign-off
===========

The whole sign-off run passed 27 checks and failed two::

    FAIL  electrical   9 of 13 items passed, 70 s
            fail slew/func/SS: 5 pins over; worst input235/A 0.4029 ns (at most 0.32), input243/A 0.39 ns (at most 0.32)
    FAIL  ir           2 of 3 items passed, 714 s
            fail pending/*: nothing fails under the pending row flufftail:ir: remove the row

The IR drop passes at 0.84% on VDD and 1.26% on VSS, so its pending row had to go. With that row removed and
the slew misses listed, the run was repeated with ``--record`` on the same database::

    SIGNOFF OPEN flufftail (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The slew misses are new.
The ECO's hold repair puts its buffers at the driver, so at five input ports (``ld_reg[1]``, ``ld_reg[2]``,
``ld_warp[2]``, ``ld_warp[3]`` and ``sched_op[14]``) a BUFx2 came to drive the wire of up to 130 um up the
centre channel to the input buffers at the load control. The fifth pin, ``ld_reg[2]``'s input buffer, has no
hold buffer, and its wire reads 0.322 ns after the ECO's new route.

5. Second slew repair in the ECO stage
======================================

A slew repair after the hold repair was tried in the ECO stage, on a copy of this run's routed database.
On the global routes of the incremental session it stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2160/Y' and net 'net2160' at grid (164445, 149625): found route to 1 pins, expected 2

It stopped in the same way with the global routes brought up to date first. On placement estimates it found
no miss, because those estimates read the five wires well under the 403 ps that extraction gives, so the
stage was left as it was in this run. The cause lies in the placement: the input buffers of these ports sit
next to their loads at the load control, 116 to 130 um from their pins, so any buffer that goes in at a pin
drives that whole wire. The next implementation of the top is to place these buffers at their pins.

A trial of that (branch ``top-r12``, with R11's RTL) moved 470 port buffers beside their pins after global
placement and reached global route with 4 threads, with no overflow, hold at +20.0 ps and setup at -5.9 ps.
The worst path starts at ``scan_en``, whose buffer then sits at the east pin and drives the whole enable
tree, so ``scan_en`` is to be left out of the move or its tree repaired. That trial was not routed.

6. Own checks on the final netlists
===================================

========================================= ============================================== ========
Check                                     Result                                         Verdict
========================================= ============================================== ========
Scan shift                                20 chains, 11,947 flops                        pass
Four-state reset simulation               0 unknown of 32 inputs, 38 enables, 329 gates  pass
Clock gating                              99.7% of 11,951 flops, each pipe 100%          pass
SLVT share                                15.8% of 100,300 cells                         pass
Clock insertion and skew, SS              387 ps, 93.0 ps                                pass
Clock insertion and skew, FF              249 ps, 52.5 ps                                pass
Flat timing func SS                       setup +21.3 ps, hold +16.9 ps, 5 slew misses   fails
Flat timing func FF                       setup +257.5 ps, hold +10.3 ps                 pass
Flat timing shift SS and FF               hold +31.4 ps and +10.3 ps, 5 slew misses (SS) fails
Utilization, strip and die                32.2% and 44.6% placed, 36.7% and 48.1% routed pass
Power ratios at TT                        idle 6.1%, one pipe 63.1% of 40.53 mW            fails
========================================= ============================================== ========

Flat hold now passes, and the five slew misses are the pins that sign-off names. The skew grew from 83.5 ps
to 93.0 ps at SS, because the top's latest registers (the in-flight table) arrive at 387 ps against 377 ps
in R08, while the lanes' earliest stay at 294 ps. The table compares the sign-off figures with R08's.

=============================== ===================== =====================
Figure                          R08                   R10
=============================== ===================== =====================
Setup, sign-off                 +12.7 ps              +21.3 ps
Hold, sign-off                  +6.1 ps               +12.7 ps
Slew misses at SS               0 (worst 0.299 ns)    5 (worst 0.403 ns)
Shorts, DRC markers             0, 0                  0, 0
IR drop VDD, VSS                1.28%, 2.14%          0.84%, 1.26%
Power, full load                62.82 mW              62.89 mW
Cell area                       2,874 um2             2,903 um2
=============================== ===================== =====================

7. Not run or not checked
=========================

The lane was not run again, so its views are R06's. The slew misses were not repaired, and the top was not
run again after the failed trial of section 5. The layout picture is ``flufftail_route.png``, drawn without
M8, M9 and the vias to them, which cover the die.
