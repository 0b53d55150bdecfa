=============================
Flufftail-FMA Release Notes
=============================

1. Release 1.0
==============

This release holds the RTL of both levels (frozen at commit ``73e1bdc``, changed at ``1ca8a00`` to hold
the lanes' load data at zero while ``ld_valid`` is low, at ``df71539`` to give each pipe side a clock gate,
and at ``b523b4b`` to hold the lane enable one cycle past a core reset), the flow that builds the lane and the
top to GDS with an ECO stage at each level, the hand-off views and their read-back checks, the sign-off
configuration with the locked limits, the project's own checks and the integration datasheet. Every result
is rebuilt by ``make -j3 signoff`` and ``make views`` from a clean checkout with the installed tools.

Release 1.0 has not been made. Its figures are those of run R22, ``make -j3 signoff`` of the present design
from a new clean clone with an empty build folder (R22 record): the lane was built at ``f271f3b``, whose
lane inputs are those of ``b523b4b``, the top at ``b523b4b``, and both levels' sign-off, the own checks and
the views ran again at ``2ac4d63`` on the same build, after the top's first sign-off failed its record check
on the two exception figures that the register-port crossing bounds of ``6c1299f`` move. The block is not
signed off at its frozen outline: the top is SIGNOFF OPEN on its outline goal alone, and ``make -j3
signoff`` fails on that. The results of each level are given in the following table.

=========== ======================================================== ===================================
Level       Result                                                   Run
=========== ======================================================== ===================================
Lane        SIGNOFF PASS, 28 checks passed: setup +58.0 ps, hold     R22, ``b523b4b``
            +2.1 ps, clock skew 46.7 ps
Top         SIGNOFF OPEN, 28 checks passed; open only on the         R22, ``b523b4b``
            outline goal (40,208 um2 against 36,700 um2): setup
            +8.1 ps, hold +6.3 ps
Own checks  all 16 pass: flat clock skew 73.0 ps at SS, flat hold    R22, ``b523b4b``
            +2.0 ps at FF, one pipe 57.9%, idle 5.3%
Views       built and read back, 16 of 16 checks passed              R22, ``b523b4b``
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
2. R22 is not one uninterrupted run of one commit (section 1). Its four lane clock pins lie within 22.9 ps
   at SS, over the 20 ps of the specification's split of the skew limit, whose 100 ps the block meets.
3. A rebuild at the pinned thread counts did not repeat a run bit for bit (R18, R21). The clock tree stage's
   mirroring, which caused it, now runs in a new process; the later stages have not been shown to repeat.
4. The ECO stage's stray clock step takes partition and macro clock pins for register clock pins and is off
   at the top (R20 record, section 4.2).
5. The one-pipe ratio meets its 58% goal by 0.1 points, and it, the power and IR figures and the paths
   through the macros rest on the macros' typical-only views; they are estimates.
