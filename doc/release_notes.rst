=============================
Flufftail-FMA Release Notes
=============================

1. Release 1.0 candidate
========================

This release holds the frozen RTL of both levels (commit ``73e1bdc``), the flow that builds the lane and the
top to GDS with the top's ECO stage, the hand-off views and their read-back checks, the sign-off
configuration with the locked limits, the project's own checks and the integration datasheet. Every result
is rebuilt by ``make -j3 signoff`` and ``make views`` from a clean checkout with the installed tools.

The block is not signed off, and release 1.0 has not been made. Its release run, ``make -j3 signoff`` and
``make views`` from a clean checkout of the release commit with an empty build folder, is still to be run.
The results of each level in the last runs are given in the following table.

=========== ======================================================== ===================================
Level       Result                                                   Run
=========== ======================================================== ===================================
Lane        SIGNOFF FAIL on electrical and record, 26 checks passed; R14, clean rebuild of ``ad3048f``
            the flow's fix passes electrical and slack on a partial
            rebuild (``abb043e``)
Top         not reached: routed with 0 violations, the run was        R14
            stopped during the ECO stage's new route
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
2. No whole sign-off run has been made on the current flow at either level.
3. The one-pipe power ratio is 59.998% against the 60% limit (R12), and its goal of 58% is not met.
4. The hand-off views and their read-back checks ran on R12's databases only.
