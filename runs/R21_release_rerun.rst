====================================================
R21 Release run of the release commit (not finished)
====================================================

1. Aim
======

Release 1.0 asks for one ``make -j3 signoff`` from a clean checkout of the release commit with an empty
build folder, and for every README figure to be compared with that run. R20 (R20 record) was resumed after
flow changes at ``e283fdb`` and ``f7e8e6b``, so it is not that run. R21 is: ``make -j3 signoff`` of the
release commit in a fresh clone with an empty build folder, at the pinned thread counts, with nothing
changed in the clone while it runs.

2. First start: the clock tree stage does not repeat itself
===========================================================

R21 was first started on 2026-12-27 at ``9f23e88``, whose flow is R20's at ``f7e8e6b``. Its lane's stages
were compared file by file with R20's, which have the same inputs:

================================= ========================
Lane stage output                 R21 against R20
================================= ========================
``1_synth.v``                     identical
``2_floorplan.odb``               identical
``3_1_global.odb``                identical
``3_place.odb``                   identical
``4_cts.odb``                     differs
================================= ========================

The two clock tree stage logs agree line for line except in the last cell mirroring (``optimize_mirroring``
after the hold repair): R20 mirrored 5,966 cells and R21 5,967. The two databases have the same cells,
locations and nets; 5 cells differ in orientation only. R18's lane left R16's in the same way (R18 record,
section 2.1). In that session the mirroring breaks ties between equal mirrorings in an order that changes
from run to run. Run in a new process, the same mirroring repeated itself: on the placed lane in six runs at
1 and 10 threads, with and without address-space randomization, and on the tree stage's database before its
mirroring in six runs at 1 to 12 threads.

R21 was stopped in the lane's route, and the stage was changed: after the hold repair and the detailed
placement it writes the database, runs ``optimize_mirroring`` in a new OpenROAD process
(``flow/lib/mirror.tcl``) and takes that process's orientations back. The stage stops if the orientation
file names another set of instances or holds a line it cannot read; this was seen to fail on four bad files
(an instance left out, a line of other text, an unknown orientation, a wrong name). Mirroring keeps its gain
of about 1.3% of the lane's wire length (110,691.6 to 109,238.4 um at the tree stage).

Trials on the lane's placement from the first start, at the pinned 10 threads:

- without any mirroring in the stage, two runs gave the same ``4_cts.odb``;
- with the new mirroring, three runs gave the same ``4_cts.odb``, byte for byte, with 5,967 cells mirrored;
- two runs of the global route stage on the same ``4_cts.odb`` gave the same ``5_1_global_route.odb``.

The second and third starts of R21, with the new mirroring, built the same ``4_cts.odb`` as these trials,
byte for byte, from a lane placement that was again identical to R20's.

The global route stage is not byte-repeatable on that database. R21's second and third starts gave two different
``5_1_global_route.odb`` files from the same ``4_cts.odb``, and so did two trial runs at 4 threads. Written out
with their lists sorted, these databases hold the same cells, orientations, locations, connections and route
guides as R21's third start: the three dumps are identical, and the stage logs agree line for line except in
run times. So the files differ only in the order in which they store things. Whether the detailed route
depends on that order has not been shown. The content stamps take the file's bytes, so a later stage runs
again after such a rebuild.

Whether the detailed route, the ECO stage, the finish stage and the top repeat themselves has not been
shown; that takes two whole runs of one commit. R21 against a later run of the same commit will show it.

3. Finish stage report
======================

R20's finish stage read the SDC before the extracted wires, so its report counted the port budgets from the
mean clock arrival without them, 38 ps later than the sign-off's, and read +3.1 ps on ``scan_en``'s maximum
delay where the same session with the SDC read after the wires reads +19.2 ps (R20 record, section 4.3). The
finish stage now reads the SDC again after its extraction. On R20's finished top this gives +11.2 ps and
+32.1 ps as the worst setup and hold, the sign-off's figures. The change alters only the stage's report, not
its database, netlist or extraction. R21's second start was stopped in the lane's route for it.

4. Run
======

R21 was started a third time on 2026-12-27 from a new clean clone of the release commit with an empty build
folder.
A stage stopped before its end runs again from its start, and the stages that have ended are kept by their
content stamps, so the run can be taken up again in its clone with the same commit.

5. Results so far
=================

The third start began at 08:58 UTC. Its lane's clock tree stage built the trials' database, and its global
route read setup -21.0 ps (total -987.0 ps) and hold +13.9 ps, with the worst path from ``scan_enable``, as
R19's side-gate lane did at the same stage (-21.0 ps, R19 record), where R20's lane, built with the earlier
mirroring, read +13.3 ps. In R19 the lane's ECO stage repaired that path to +24.0 ps. Its detailed route ended at 0 violations
after 9 passes (9,493, 2,258, 1,941, 155, 35, 3, 1, 1, 0) at 09:48 UTC. ``make`` was stopped at 09:58 UTC in
the lane's ECO stage, which runs again from its start when ``make -j3 signoff`` is taken up in the clone.
Nothing has been compared with the README yet.

6. End of the run
=================

R21's clone and build folder were lost before ``make`` was taken up again, so the run ended with its lane's
detailed route, and nothing of it was compared with the README. R22 (R22 record) built the lane again from
the same inputs in a new clone with an empty build folder: its global route read the same setup, -20.96 ps
(total -986.95 ps), and its detailed route gave the same violation counts in each of its 9 passes.
