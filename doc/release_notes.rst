=============================
Flufftail-FMA Release Notes
=============================

1. Release 1.0 candidate
========================

This release holds the RTL of both levels (frozen at commit ``73e1bdc``, changed at ``1ca8a00`` to hold
the lanes' load data at zero while ``ld_valid`` is low and at ``df71539`` to give each pipe side a clock gate), the flow that builds the lane and the
top to GDS with an ECO stage at each level, the hand-off views and their read-back checks, the sign-off
configuration with the locked limits, the project's own checks and the integration datasheet. Every result
is rebuilt by ``make -j3 signoff`` and ``make views`` from a clean checkout with the installed tools.

Release 1.0 has not been made. Its first run, R18, ``make -j3 signoff`` from a clean clone of commit
``140ef7c`` with an empty build folder, gave the lane's SIGNOFF PASS, and its top's detailed route was stopped
twice before its end (R18 record). The latest whole results are those of R17, ``make -j3 signoff`` of commit
``bb9801e`` (merged at ``140ef7c``), whose stages up to the top's detailed route are R16's (a clean clone of
``1ca8a00``) and whose top ECO stage, finish, sign-off and own checks ran anew. Since commit ``0c5b55e``,
``main`` holds R19's lane ECO stage with its clock balance, the pipe side gates and the shorter route ahead
of the ECO stage (R19 record). The release run is R20, ``make -j3 signoff`` of ``388aec2`` from a clean
clone. Its lane's first sign-off failed on one clock pin's slew; the ECO stage buffers such stray clock
pins since ``e283fdb``, and R20 was run again in its clone at that commit, where its lane gave SIGNOFF PASS
(R20 record). The top of R20 had reached the end of its detailed route, and its ECO stage, sign-off, own
checks and views had not run at this writing. The top is not signed off at its frozen outline. The results of each level
are given in the following table.

=========== ======================================================== ===================================
Level       Result                                                   Run
=========== ======================================================== ===================================
Lane        SIGNOFF PASS, 28 checks passed                           R17 (R16's lane), ``bb9801e``;
                                                                     R18, ``140ef7c``; R20, ``e283fdb``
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
2. The one-pipe power ratio is 59.4% against the 60% limit (R17), and its goal of 58% is not met. With
   R19's pipe side gates, an estimate under R17's top gives 57.87%; no run of both levels has them yet.
3. The lane's clock skew is 59.0 ps against its budget of 50 ps (R16 and R17). R19's lane, with its own
   ECO stage and clock balance, gives 46.0 ps in its sign-off; no run of both levels has it yet.
4. A rebuild at the pinned thread counts does not repeat a run bit for bit (R18).
