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
moved the top's repair. The ECO stage changed 277 nets, destroyed every wire and routed the whole top again
to 0 violations in 95 minutes, and the top's GDS was written 4 hours 6 minutes after the run began.

The top's whole sign-off ran once, with the lane's passing run in ``build/signoff/fma_lane``::

    PASS  electrical   13 of 13 items passed, 48 s
    PASS  slack        39 of 39 items passed, 48 s
    PASS  drc          3 of 3 items passed, 847 s
    PASS  mutants      2 of 2 items passed, 863 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 40208 (at most 36700) [open: ...]
    OPEN  record       21 of 23 items passed, 0 s
            fail cell_area_um2: 2779, recorded as 2952.2 (within 59) [open: ...]
            fail wire_length_um: 2.0802e+05, recorded as 1.9944e+05 (within 3.99e+03) [open: ...]
    SIGNOFF OPEN flufftail (not signed off): 27 passed; open: goals, record

Every check passed except the two that stood open in ``signoff/pending``: the outline goal, and the record,
whose cell area and wire length moved from R12's with the fewer hold buffers and the longer scan chains.
A second whole sign-off run of the top on the same databases, with ``--record``, wrote the top's R15
figures to ``runs/signoff.csv`` and gave the same 27 passes; its record check then failed only on the
pending row, since nothing failed under it::

    OPEN  goals        1 of 2 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row flufftail:record: remove the row
    SIGNOFF FAIL flufftail (not signed off): 27 passed; failed: record; open: goals

The record row was removed, so the outline goal is the top's one open item. No run was made after that. The
top's figures are compared with R12's in the following table.

=================================== ============== ==============
Figure (sign-off)                   R12            R15
=================================== ============== ==============
Setup, func SS                      +5.9 ps        +13.6 ps
Hold, func FF                       +17.3 ps       +8.5 ps
Worst slew at SS (limit 0.28 ns)    -              0.265 ns
Port register skew, ``clk`` at SS   -              43.8 ps (limit 58.8 ps)
Power (TT, workload)                62.71 mW       62.88 mW
IR drop, VDD and VSS                0.84%, 1.25%   0.85%, 1.24%
Cell area (top level)               2,952 um2      2,779 um2
Wire length                         199,444 um     208,020 um
Router violations, DRC              0, 0           0, 0
=================================== ============== ==============

The worst setup path runs from ``u_issue.g_head_slot[1].warp_select[4]_reg`` to the enable of head slot 0's
clock gate, and the worst hold path at FF from ``u_issue.g_head_slot[0].lane_mask[3]_reg`` to
``u_issue.g_issue_slot[0].lane_mask[3]_reg``. IR drop and power rest on the macros' typical-only views and are
estimates.

5. Own checks
=============

``make -j3 signoff`` ran every own check on the final databases, beside the top's sign-off. All passed but
``flat-timing`` and ``power-ratios``, as the following table gives.

======================== ======== ==================================================================
Check                    Result   Figures
======================== ======== ==================================================================
scan-shift-fma_lane      PASS     4 chains, 2,321 flops
scan-shift-flufftail     PASS     20 chains, 11,949 flops
reset-sim-fma_lane       PASS     no control output unknown after reset
reset-sim-flufftail      PASS     0 of 4 control outputs, 0 of 337 clock gate enables unknown
flat-timing              FAIL     setup +13.6 ps and hold +25.7 ps at SS, +298.4 and +4.1 ps at FF
                                  (func); shift hold +30.5 ps (SS) and +8.5 ps (FF); 76 slew misses
                                  at SS and 68 at FF
clock-insertion          PASS     ``clk`` 302.0 to 401.2 ps, skew 99.3 ps at SS (limits 595 ps and
                                  100 ps); 204.6 to 259.2 ps, skew 54.6 ps at FF
lane-input-slew          PASS     setup +17.4 ps (SS), hold +10.4 ps (FF), no slew miss
gating, both levels      PASS     lane 100% (each pipe 100%), top's own flops 98.6%, block 99.7%
vt, both levels          PASS     SLVT 14.8% of the lane's 19,812 cells, 16.1% of the block's 98,747
utilization, both levels PASS     lane 54.9%, strip 32.6% at placement
bank-enables             PASS     RTL: no read, write or clock pulse without an access at 19 macros
bank-enables-final       PASS     the same on the final netlists of both levels
power-ratios             FAIL     idle 6.5%, one pipe 60.1% (limit 60%) of full-load standard-cell
                                  power at TT
======================== ======== ==================================================================

The 76 slew misses of the flat session are 19 pins in each lane, at 283 to 305 ps. They lie on nets inside
the lanes, none on a net from the top, and the lane's own sign-off judges them against its limit of 320 ps,
which they meet (worst 305.3 ps). The flat session reads the top's constraints, which hold the whole design
to 280 ps, so it judges the lanes' inner pins against the top's limit. The check stays in as a miss; it
does not yet judge each pin against its own level's limit. The flat clock skew of 99.3 ps leaves 0.7 ps
against its limit.

The power of each run at TT, on the final netlists with the bench's activity, is given in the following
table. Every figure rests on the macros' typical-only views and is an estimate.

======================== ============== ============== ==============
Run                      R12 cells      R15 cells      R15 with macros
======================== ============== ============== ==============
Full load (workload)     40.346 mW      40.517 mW      42.966 mW
One pipe per lane        24.207 mW      24.348 mW      26.797 mW
Idle                     2.627 mW       2.630 mW       5.079 mW
One pipe / full load     59.998%        60.1%          -
Idle / full load         6.5%           6.5%           -
======================== ============== ============== ==============

The one-pipe ratio rose over the 60% limit. R15's one-pipe run spends 8.041 mW in the clock network,
against 11.371 mW at full load, and its clock share is what the trees' delay buffers and the lane trunk
hold up (R14). The requirement is missed on the current flow, and the miss stays open.

``make -j3 signoff`` ended after 4 hours 41 minutes with ``make signoff failed: signoff-flufftail
flat-timing power-ratios``: the top's sign-off is open on the outline goal, and the two own checks fail. The
lane is not in that list because its second sign-off run, made by hand with the same command while the top
was built, wrote PASS to the lane's status before the list was read.

4. ECO route with kept wires (trials)
=====================================

The ECO stage destroys every wire and routes the whole top again, which costs as much as the route stage.
Routing only the nets that the ECO changed had failed before, with some 580,000 markers in the router's first
pass. The following trials looked for the cause on R14's routed top, with 4 threads beside R15, and counted
the markers at 30% of the router's first pass.

============================================================================ ==============
Trial                                                                        Markers at 30%
============================================================================ ==============
ECO stage, only the 178 changed nets' wires destroyed                        413,895
Same, with the guides of every unchanged net cleared                         413,881
The routed database alone, routed again                                      147
Fill taken out and put back, global route started and ended, routed again    147
Extraction, then routed again                                                416,004
ECO stage with the extraction in a second tool session, changed nets only    276
============================================================================ ==============

Extraction in the ECO's session changes the routed wires as the router reads them, and with it every kept
wire counts as a marker. Fill taken out and placed again puts all 34,434 fill cells back where they were.
With the extraction in a second session, the first pass ended at 581 markers and then stopped with DRT-1231
(``u_issue.u_write_control.write_source[13]_reg/SE`` has no access point), on a ``scan_en`` net that the ECO
did not change. With that net's wires destroyed as well, a second route ended its first pass at 1,297
markers and its second at about 1,066, after 45 minutes with 4 threads, and the trial was stopped there to
leave the cores to R15. The extracted slack was the same as in one session (-28.2 ps before repair,
+12.0 ps after). The change was not taken into the flow, since no trial ran to the end, and R15's ECO stage
routed the whole top again.

6. Views
========

``make views-check`` built the hand-off views of both levels from R15's final databases and read each back.
Every check passed: the pin order against the LEF (489 and 319 pins), the LEF and the GDS of both levels,
the Liberty models, and the SDC of each mode at each level. The top was timed on the lane's models and
compared with the flat top at the lane pins, as the following lines of the check give for ``func``::

    SS  Group     Check   Pins  Flat worst  Model worst  Model-flat min      max
        port      hold     304        78.7         95.7            -2.7     50.8
        port      setup    304       160.2        131.1           -66.1     17.3
        register  hold     968       178.4        173.2           -53.8     26.6
        register  setup    968       349.1        333.7           -49.5     12.3
        Whole design   flat: setup 13.6 ps, hold 25.7 ps   model: setup 13.6 ps, hold 30.5 ps
    FF  port      hold     304        18.6         45.6            -2.3     28.2
        port      setup    304       379.0        350.9           -42.2     11.4
        register  hold     968        72.1         74.1           -35.7     16.2
        register  setup    968       559.2        542.5           -34.0      3.3
        Whole design   flat: setup 298.4 ps, hold 4.1 ps   model: setup 287.3 ps, hold 8.5 ps

The model reads up to 50.8 ps more hold slack than the flat top at a lane port (``u_lane0/ld_data[29]``),
so the lane boundary is judged by the flat timing, as before.
