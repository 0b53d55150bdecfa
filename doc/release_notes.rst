=============================
Flufftail-FMA Release Notes
=============================

1. Release 1.0
==============

This release holds the RTL of both levels (frozen at commit ``73e1bdc``, changed at ``1ca8a00`` to hold
the lanes' load data at zero while ``ld_valid`` is low and at ``df71539`` to give each pipe side a clock
gate), the flow that builds the lane and the top to GDS with an ECO stage at each level, the hand-off views
and their read-back checks, the sign-off configuration with the locked limits, the project's own checks and
the integration datasheet. Every result is rebuilt by ``make -j3 signoff`` and ``make views`` from a clean
checkout with the installed tools.

Release 1.0 was prepared on run R20, ``make -j3 signoff`` from a clean clone of commit ``388aec2`` with an
empty build folder (R20 record). R20 was resumed twice in its clone after flow changes, so it is not one
uninterrupted run from an empty build folder:

- at ``e283fdb``, after the lane's first sign-off failed on one register's clock-pin slew (63.8 ps at TT
  against 60 ps); the ECO stage since buffers a register clock pin more than 45 um from its leaf buffer.
  By the content stamps the lane's ECO stage onwards and the top from its floorplan ran again.
- at ``f7e8e6b``, before the top's ECO stage, which turns that step off at the top; the top's ECO stage
  onwards ran again.

The stages it kept have the same inputs at those commits. Release 1.0 has not been made. Since R20 the top
has changed at ``b523b4b``, where the lane enable is held one cycle past a core reset so that the first pair
after the reset computes on its own operands, and at ``6c1299f``, where the register-port crossing bounds
start at the crossing registers and ``scan_en`` and ``test_mode`` are timed against ``clk_reg`` at its flops
and gates. R21, the rerun of the earlier release commit, did not finish (R21 record). R22 rebuilds both levels
of the present design from an empty build folder (R22 record); its lane gave SIGNOFF PASS, and its top
SIGNOFF FAIL on the record of its exception figures and OPEN on its outline goal. The block is not signed off at its frozen outline: R20's top is SIGNOFF OPEN
on its outline goal alone, and ``make -j3 signoff`` fails on that. The results of each level are given in
the following table.

=========== ======================================================== ===================================
Level       Result                                                   Run
=========== ======================================================== ===================================
Lane        SIGNOFF PASS, 28 checks passed: setup +46.6 ps, hold     R20, ``e283fdb``
            +8.6 ps, clock skew 45.0 ps
Lane        SIGNOFF PASS, 28 checks passed: setup +58.0 ps, hold     R22, ``b523b4b``
            +2.1 ps, clock skew 46.7 ps
Top         SIGNOFF FAIL, 27 checks passed; open on the outline      R22, ``b523b4b``
            goal, failed on the record of the exception figures
            that the new crossing bounds move: setup +8.1 ps,
            hold +6.3 ps
Top         SIGNOFF OPEN, 28 checks passed; open only on the         R20, ``f7e8e6b``
            outline goal (40,208 um2 against 36,700 um2): setup
            +11.2 ps, hold +8.0 ps
Own checks  all 16 pass: flat clock skew 83.7 ps at SS, flat hold    R20, ``f7e8e6b``
            +8.0 ps at FF, one pipe 57.8%, idle 5.2%
Views       built and read back, 16 of 16 checks passed               R20, ``f7e8e6b``
Both        SIGNOFF PASS, before the outline goal was locked         R12, ``b4d7c47``
=========== ======================================================== ===================================

2. Contents
===========

The deliverables are listed in the following table.

=============================== ===========================================================================
Item                            Where
=============================== ===========================================================================
RTL and testbench               ``rtl/``, ``macros/``, ``tb/``, test programs in ``tests/cases/``
Specification                   ``doc/spec.rst``, ``doc/interface.rst``, ``doc/design_review.rst``
Integration datasheet           ``doc/integration.rst``
Constraints by mode             ``constraints/``
Flow and ECO scripts            ``flow/``, ``Makefile``
Sign-off configuration          ``signoff/``, with the locked limits and the pending list
Own checks                      ``scripts/``, ``flow/lib/`` (make targets in the README)
Hand-off views                  ``make views`` under ``build/BLOCK/views``
Run records                     ``runs/``
=============================== ===========================================================================

3. Open items
=============

The open items are listed in the README and in ``signoff/pending``. The main ones are the following:

1. The top's outline goal of 36,700 um2 is missed by 3,508 um2 after four attempts (run R13).
2. R20 is a layout of the top before ``b523b4b`` and ``6c1299f``, and not one uninterrupted run from an
   empty build folder (section 1). R22, the layout of the present design, had not finished its power ratios,
   bank enables and views at this writing.
3. A rebuild at the pinned thread counts did not repeat a run bit for bit (R18, R21). The clock tree stage's
   mirroring, which caused it, now runs in a new process; the later stages have not been shown to repeat.
4. The ECO stage's stray clock step takes partition and macro clock pins for register clock pins and is off
   at the top (R20 record, section 4.2).
5. The one-pipe ratio meets its 58% goal by 0.2 points, and it, the power and IR figures and the paths
   through the macros rest on the macros' typical-only views; they are estimates.
