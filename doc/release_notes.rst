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

Release 1.0 has not been made. Its run is R18, ``make -j3 signoff`` from a clean clone of commit ``140ef7c``
with an empty build folder, which had given the lane's SIGNOFF PASS and was in the top's detailed route at
this writing. The latest whole results are those of R17, ``make -j3 signoff`` of commit ``bb9801e`` (merged
at ``140ef7c``), whose stages up to the top's detailed route are R16's (a clean clone of ``1ca8a00``) and
whose top ECO stage, finish, sign-off and own checks ran anew. The commits after ``140ef7c`` change only the
documents and the run records. The top is not signed off at its frozen outline. The results of each level
are given in the following table.

=========== ======================================================== ===================================
Level       Result                                                   Run
=========== ======================================================== ===================================
Lane        SIGNOFF PASS, 28 checks passed                           R17 (R16's lane), ``bb9801e``;
                                                                     R18, ``140ef7c``
Top         SIGNOFF OPEN, 28 checks passed; open on the outline      R17, ``bb9801e``
            goal (40,208 um2 against 36,700 um2)
Own checks  all 16 pass: flat clock skew 82.7 ps at SS, flat hold    R17, ``bb9801e``
            +7.5 ps at FF, one pipe 59.4%, idle 5.2%
Views       built and read back, 16 of 16 checks passed              R17, ``bb9801e``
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
2. The one-pipe power ratio is 59.4% against the 60% limit (R17), and its goal of 58% is not met.
3. The lane's clock skew is 59.0 ps against its budget of 50 ps (R16 and R17).
4. A rebuild at the pinned thread counts does not repeat a run bit for bit (R18).
