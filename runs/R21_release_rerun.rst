=====================================================
R21 Release run of the release commit (in progress)
=====================================================

1. Aim
======

Release 1.0 asks for one ``make -j3 signoff`` from a clean checkout of the release commit with an empty
build folder, and for every README figure to be compared with that run. R20 (R20 record) was resumed after
flow changes at ``e283fdb`` and ``f7e8e6b``, so it is not that run. R21 is: ``make -j3 signoff`` of the
commit that adds this record, in a fresh clone with an empty build folder, at the pinned thread counts,
with nothing changed in the clone while it runs.

2. Run
======

R21 started on 2026-12-27. A stage stopped before its end runs again from its start, and the
stages that have ended are kept by their content stamps, so the run can be taken up again in its clone
with the same commit. Its figures are compared with R20's in the README when it has ended; a rebuild at
pinned threads is not repeatable bit for bit (R18 record), so they are not expected to be identical.

3. Results
==========

None yet.
