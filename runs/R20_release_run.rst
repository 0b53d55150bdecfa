===================================================
R20 Release run: make signoff of main (started)
===================================================

1. Aim
======

Release 1.0 rests on one ``make -j3 signoff`` from a clean checkout of the release commit with an empty
build folder. R18 was that run for ``140ef7c`` and did not reach the top's ECO stage (R18 record). R20 is
the same run for commit ``388aec2`` of ``main``, which holds R19's lane ECO stage with its clock balance, the
pipe side gates and the route ahead of the ECO stage cut to 12 passes (R19 record). The commits after it
change only documents and run records.

2. Run
======

``make -j3 signoff`` in a fresh clone of ``388aec2`` with an empty build folder, at the pinned thread counts.
A stage stopped before its end runs again from its start; the stages that end are kept by their content
stamps. When this record was written the lane was in its detailed route (pass 5, 6 violations), after these
stage figures:

=================================== ==============
Figure (lane, flow)                 R20
=================================== ==============
Delay buffers after the tree stage  32
Global route: setup, hold           +13.3, +15.0 ps
=================================== ==============

The top's synthesis gave 17,026 cells. Nothing of R20 has been signed off or checked yet.
