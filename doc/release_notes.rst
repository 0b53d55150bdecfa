=============================
Flufftail-FMA Release Notes
=============================

1. Release 1.0 candidate
========================

This release holds the RTL of both levels (frozen at commit ``73e1bdc``, changed once at ``1ca8a00`` to hold
the lanes' load data at zero while ``ld_valid`` is low), the flow that builds the lane and the
top to GDS with the top's ECO stage, the hand-off views and their read-back checks, the sign-off
configuration with the locked limits, the project's own checks and the integration datasheet. Every result
is rebuilt by ``make -j3 signoff`` and ``make views`` from a clean checkout with the installed tools.

Release 1.0 has not been made. Its run is R16, ``make -j3 signoff`` from a clean clone of commit ``1ca8a00``
with an empty build folder (stopped once by the machine during the top's ECO route and taken up again in the
same clone by the same command); the commits after it change only the documents, the run records, the record
of sign-off figures, the clock insertion report's tables and two report scripts. The top is not signed off at
its frozen outline, and two of the project's own checks fail on R16's top, both from its clock tree. The
results of each level are given in the following table.

=========== ======================================================== ===================================
Level       Result                                                   Run
=========== ======================================================== ===================================
Lane        SIGNOFF PASS, 28 checks passed                           R16, ``1ca8a00``
Top         SIGNOFF OPEN, 27 checks passed; open on the outline      R16, ``1ca8a00``
            goal (40,208 um2 against 36,700 um2), after the record
            of its figures was renewed from R16
Own checks  all pass but two: the flat clock skew (117.9 ps          R16, ``1ca8a00``
            against 100 ps at SS) and flat hold at FF (-3.3 ps at
            14 scan enables in the top's queue); the power ratios
            pass (one pipe 59.4%, idle 5.3%)
Views       built and read back, 16 of 16 checks passed              R16, ``1ca8a00``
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
2. The flat clock skew is 117.9 ps against 100 ps at SS, and flat hold misses by 3.3 ps at FF (R16). Both come
   from the top's clock tree, which was balanced to a longer lane clock path than in R15 and spreads the lane
   clock pins over 30.7 ps (run R16, section 5.4). A balance of the delay buffers above the top's branch and
   the lane clock pins in the ECO stage is being tried in run R17, which had not finished at this writing.
3. The one-pipe power ratio is 59.4% against the 60% limit (R16), and its goal of 58% is not met.
4. The lane's clock skew is 59.0 ps against its budget of 50 ps (R16).
