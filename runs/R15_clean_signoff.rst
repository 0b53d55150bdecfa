==========================================
R15 Clean sign-off run with make signoff
==========================================

1. Run
======

Both levels were built by ``make -j3 signoff`` from a clean clone of commit ``fd6622d`` with an empty build
folder, at the thread counts that the Makefile pins (the lane with 10, the top to global route with 4, its
routing and ECO with 14). Against R14, the lane's global route repairs slew and capacitance with margins
(-slew_margin 35, -cap_margin 20).

2. Lane
=======

The lane was built in 35 minutes, from synthesis to its GDS, while the top's synthesis ran beside it. At
global route it gave setup +11.1 ps and hold +15.0 ps. Its first whole sign-off run passed every check and
failed only on two rows of ``signoff/pending`` that nothing failed under any more::

    FAIL  electrical   13 of 14 items passed, 43 s
            fail pending/*: nothing fails under the pending row fma_lane:electrical: remove the row
    FAIL  record       22 of 23 items passed, 0 s
            fail pending/*: nothing fails under the pending row fma_lane:record: remove the row
    SIGNOFF FAIL fma_lane (not signed off): 26 passed; failed: electrical, record

The rows were removed (commit ``904c2f3``), with the top's ``levels`` row, and the lane's sign-off was run
again on the same databases, with 3 cores::

    PASS  electrical   13 of 13 items passed, 430 s
    PASS  slack        36 of 36 items passed, 430 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS fma_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compares the run's main figures with R12's in ``runs/signoff.csv``, and every one lies within
its bound. The lane's figures are compared with R12's and R14's in the following table.

=================================== ============== ============== ==============
Figure (sign-off)                   R12            R14            R15
=================================== ============== ============== ==============
Setup, func SS                      +64.1 ps       +18.4 ps       +50.7 ps
Hold, func FF                       +2.8 ps        +10.7 ps       +10.4 ps
Worst slew at SS (limit 0.32 ns)    -              0.407 ns       0.305 ns
Port register skew at SS            -              -              30.4 ps
Power (TT, workload)                13.28 mW       13.34 mW       13.36 mW
IR drop, VDD and VSS                0.24%          0.20%          0.14%, 0.20%
Cell area                           2,772 um2      2,770 um2      2,782 um2
Router violations, DRC              0, 0           0, 0           0, 0
Mutants                             27/30, 15/20   27/30, 15/20   27/30, 15/20
=================================== ============== ============== ==============

The worst setup path is ``test_mode`` to the block gate's SE pin, and the worst hold path runs from
``bank_write_address[7]_reg`` to a bank macro's write address, through the macro's typical-only view.

``make lane-input-slew``, which times the final lane with 280 ps at every data input, passed::

    FIGURE func SS  inputs  282 at 280 ps  setup    17.4 ps  hold   36.8 ps
    FIGURE func SS max slew misses 0
    FIGURE func FF  inputs  282 at 280 ps  setup   161.1 ps  hold   10.4 ps
    FIGURE func FF max slew misses 0

3. Top
======

The top's stages to global route took 9 minutes with 4 threads once the lane's abstract was written. The
figures of the flow are compared with R14's in the following table.

======================================== ============== ==============
Flow figure                              R14            R15
======================================== ============== ==============
Setup at placement                       +117.1 ps      +99.0 ps
Hold buffers at the tree                 1,032          953
Setup and hold after the tree            +17.9, +8.5    +16.6, +8.7
Setup and hold at global route           -4.5, +9.6     +14.1, +6.6
Global route overflow                    0              0
Detailed route                           0 violations   0 violations,
                                         in 107 min     in 104 min
ECO: setup, extracted, before repair     -28.2 ps       +2.1 ps
ECO: hold, extracted, before repair      +4.6 ps        +0.1 ps
ECO: slew misses before repair           -              1 (310 ps at
                                                        ``u_lane0/read_address[27]``)
ECO: cells resized, buffers added        5, 4           2, 2 + 132 hold
ECO: setup and hold after repair         +12.0, +8.9    +21.3, +8.3
======================================== ============== ==============

The ``scan_en`` path that read -4.5 ps at R14's global route reads positive here; the lane's new abstract
moved the top's repair.

4. ECO route with kept wires (trials)
=====================================

The ECO stage destroys every wire and routes the whole top again, which costs as much as the route stage.
Routing only the nets that the ECO changed had failed before, with some 580,000 markers in the router's first
pass. The following trials looked for the cause on R14's routed top, with 4 threads beside R15, and counted
the markers at 30% of the router's first pass.

=========================================================================== ==============
Trial                                                                       Markers at 30%
=========================================================================== ==============
ECO stage, only the 178 changed nets' wires destroyed                       413,895
Same, with the guides of every unchanged net cleared                        413,881
The routed database alone, routed again                                     147
Fill taken out and put back, global route started and ended, routed again  147
Extraction, then routed again                                               416,004
ECO stage with the extraction in a second tool session, changed nets only   276
=========================================================================== ==============

Extraction in the ECO's session changes the routed wires as the router reads them, and with it every kept
wire counts as a marker. Fill taken out and placed again puts all 34,434 fill cells back where they were.
With the extraction in a second session, the first pass ended at 581 markers and then stopped with DRT-1231
(``u_issue.u_write_control.write_source[13]_reg/SE`` has no access point), on a ``scan_en`` net that the ECO
did not change. With that net's wires destroyed as well, a second route ended its first pass at 1,297
markers and its second at about 1,066, after 45 minutes with 4 threads, and the trial was stopped there to
leave the cores to R15. The extracted slack was the same as in one session (-28.2 ps before repair,
+12.0 ps after). The change was not taken into the flow, since no trial ran to the end, and R15's ECO stage
routed the whole top again.
