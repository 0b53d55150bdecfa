=====================
Flufftail-FMA Runs
=====================

1. Run table
============

Every run that decided something is listed in the following table. Slacks are at SS in ``func`` with ideal
clocks unless noted, and the area is standard-cell area. R06's lane row is from the whole sign-off run on the
routed lane (setup at SS, hold at FF, DRC markers outside the rules that stock blocks break), and its top
rows are from the flow after the clock tree, with propagated clocks. R07's rows are flow figures at global
route with propagated clocks, scan enable paths included, and its last row is from the whole sign-off run
(setup from flat timing at SS in func, hold at FF, the shift misses in R07). R08's first row is from the flow at global route,
and its second from the whole sign-off run after the ECO stage (setup at SS, hold at FF, DRC markers). R09
measured power ratios only. R10's rows follow R08's. R11's rows are flow figures of the top with 4 threads,
before and after its RTL changes (branch ``onepipe-power``), and their clock tree rows are after setup and
hold repair with propagated clocks. R12's lane row is from its whole sign-off run, its top rows follow
R10's, and its third row is the ECO stage's reading of the extracted routing before repair. R13's rows
give the last setup that the flow read before each attempt stopped, and the hold after placement. R14's
lane rows are from its whole sign-off run and from the sign-off's electrical and slack checks of the lane
taken again from the tree with repair margins, and its top rows are the flow's at global route, the ECO
stage's reading of the extracted routing, and its figures after repair, before its new route. R15's rows follow R14's, its lane row from the lane's second whole sign-off run and its last top row from the top's whole sign-off run. R16's rows follow R15's, its lane row from the lane's second whole sign-off run, with ``--record``, its last top row from the top's whole sign-off run, and its last lane row from a trial of the lane's tree stage and global route at 4 threads. R17's rows are the ECO stage's figures after its clock balance and repair, and the top's whole sign-off run. R18's rows follow R16's first two. R19's rows are lane trials on branch ``lane-clock-balance``: the lane ECO stage on R18's routed lane (the finish stage's figures at SS), the cascaded and the side gates at the lane's global route, the side-gate lane's whole sign-off run, and the top on that lane at global route. R20's rows are the release run: the lane's first whole sign-off run (``388aec2``, failed on one clock pin's slew), its second after the ECO stage's stray clock buffer (``e283fdb``), the top at global route on that lane, a trial of the top's ECO stage on R20's routed top, cut before its new route (figures after repair), the ECO stage itself at ``f7e8e6b`` (figures after repair, before its new route), and the top's whole sign-off run. R22's rows are the lane's first whole sign-off run, the top at global route with propagated clocks, the top's first whole sign-off run (failed on its record of the exception figures), and the second whole sign-off runs of both levels on the same build, with the renewed record.

====== ========================= ============ ========== ========== ========== ============ ========== ============
Run    Level, setting            Stage        WNS (ps)   TNS (ps)   Hold (ps)  Overflow     DRC        Area (um2)
====== ========================= ============ ========== ========== ========== ============ ========== ============
R01    lane, reuse 1 to 4        synthesis    -          -          -          -            -          see R01
R01    top, reuse 1 to 4         synthesis    -          -          -          -            -          see R01
R02    lane, reuse 2             placement    0 (+103.3) 0          -10.7      not run      not run    2,404
R02    top, reuse 2              placement    0 (+139.6) 0          +12.3      not run      not run    2,435
R03    bench, reuse 2            RTL          -          -          -          -            -          -
R04    lane, reuse 4             placement    0 (+144.2) 0          -10.7      not run      not run    2,594
R04    top, reuse 4              placement    -0.6       -0.6       +11.9      not run      not run    2,654
R05    bench and mutants         RTL          -          -          -          -            -          -
R06    lane, reuse 4             sign-off     +13.8      0          +10.3      0            0          2,764
R06    top, strip 21.6 um        clock tree   -34.3      -1,946     +11.3      not conv.    not run    see R06
R06    top, strip 25.92 um       clock tree   +17.4      0          +12.6      not conv.    not run    see R06
R07    top, strip 30.24 um       global route -          -          -          not conv.    not run    see R07
R07    top, 34.56 um, R90        global route -0.1       -0.1       +4.3       0            DRT-0255   see R07
R07    top, 34.56 um, upright    global route -          -          -          not conv.    not run    see R07
R07    top, 43.2 um, upright     global route +15.3      0          +12.1      0            not run    see R07
R07    top, 34.56 um, east end   global route +10.4      0          +5.8       0            DRT-0255   see R07
R07    top, 38.88 um, east end   global route +7.6       0          +9.0       0            see R07    see R07
R07    top, 38.88 um, routed     sign-off     +15.1      0          -6.6       0            3 shorts   2,804
R08    top, repaired grid        global route +14.4      0          +19.7      0            not run    see R08
R08    top, after ECO            sign-off     +12.7      0          +6.1       0            0          2,874
R09    lane, gating trials       clock tree   -          -          -          not run      not run    see R09
R10    top, M9 every 6 um        global route +17.7      0          +16.4      0            not run    see R10
R10    top, after ECO            sign-off     +21.3      0          +12.7      0            0          2,903
R11    top, R08 RTL              placement    0 (+109.3) 0          +12.2      not run      not run    see R11
R11    top, one-pipe gating      placement    0 (+83.3)  0          +12.1      not run      not run    see R11
R11    top, R08 RTL              clock tree   0 (+20.8)  0          +17.6      not run      not run    see R11
R11    top, one-pipe gating      clock tree   0 (+16.2)  0          +17.1      not run      not run    see R11
R12    lane, rebuilt             sign-off     +64.1      0          +2.8       0            0          2,772
R12    top, R11 RTL, port bufs   global route +14.0      0          +20.1      0            not run    see R12
R12    top, routed, extracted    detail route -37.0      -37.0      +5.2       0            0          see R12
R12    top, after ECO            sign-off     +5.9       0          +17.3      0            0          2,952
R13    top, strip 23.76 um       clock tree   -121.8     -          +9.4       not run      not run    see R13
R13    top, fewer hold buffers   global route -266.8     -          -          not conv.    not run    see R13
R13    top, lanes 43.2 um wide   clock tree   -141.6     -          +8.9       not run      not run    see R13
R13    top, issue stage region   placement    -145.1     -          -          not run      not run    see R13
R14    lane, clean rebuild       sign-off     +18.4      0          +10.7      0            0          2,770
R14    lane, repair margins      electrical   +42.3      0          +12.4      0            not run    see R14
R14    top, chains by gate       global route -4.5       -59.5      +9.6       0            not run    see R14
R14    top, routed, extracted    detail route -28.2      -46.0      +4.6       0            0          see R14
R14    top, ECO repair           ECO          +12.0      0          +8.9       not run      not run    see R14
R15    lane, clean run           sign-off     +50.7      0          +10.4      0            0          2,782
R15    top, clean run            global route +14.1      0          +6.6       0            not run    see R15
R15    top, routed, extracted    detail route +2.1       0          +0.1       0            0          see R15
R15    top, ECO repair           ECO          +21.3      0          +8.3       not run      not run    see R15
R15    top, after ECO            sign-off     +13.6      0          +8.5       0            0          2,779
R16    lane, clean run           sign-off     +48.8      0          +12.7      0            0          2,778
R16    top, clean run            global route +12.4      0          +8.1       0            not run    see R16
R16    top, routed, extracted    detail route -33.0      -59.5      +4.5       0            0          see R16
R16    top, ECO repair           ECO          +11.5      0          +8.2       not run      not run    see R16
R16    top, after ECO            sign-off     +13.8      0          +7.7       0            0          2,807
R16    lane, no BUFx12f in tree  global route +11.1      0          +15.1      0            not run    see R16
R17    top, clock balance        ECO          +11.5      0          +8.0       not run      not run    see R17
R17    top, after ECO            sign-off     +11.2      0          +7.5       0            0          2,803
R18    lane, clean run           sign-off     +37.4      0          +13.2      0            0          2,779
R18    top, clean run            global route +14.0      0          -2.2       0            not run    see R18
R19    lane, ECO on R18's lane   finish       +33.4      0          +18.7      -            not run    see R19
R19    lane, cascaded gates      global route -36.2      -450.7     +15.0      0            not run    see R19
R19    lane, side gates          global route -21.0      -987.0     +13.9      0            not run    see R19
R19    lane, side gates          sign-off     +52.8      0          +9.6       0            0          2,776
R19    top, side-gate lane       global route +9.8       0          +7.1       0            not run    see R19
R20    lane, clean run           sign-off     +45.1      0          +10.1      0            0          2,770
R20    lane, stray clock buffer  sign-off     +46.6      0          +8.6       0            0          2,770
R20    top, release run          global route +7.7       0          +7.6       0            not run    see R20
R20    top, ECO trial            ECO          +12.5      0          +8.1       -            not run    see R20
R20    top, ECO repair           ECO          +12.5      0          +8.1       -            not run    see R20
R20    top, after ECO            sign-off     +11.2      0          +8.0       0            0          2,789
R22    lane, core reset mend     sign-off     +58.0      0          +2.1       0            0          2,776
R22    top, core reset mend      global route +12.9      0          +10.1      0            not run    see R22
R22    top, core reset mend      sign-off     +8.1       0          +6.3       0            0          2,785
R22    lane, second sign-off     sign-off     +58.0      0          +2.1       0            0          2,776
R22    top, renewed record       sign-off     +8.1       0          +6.3       0            0          2,785
====== ========================= ============ ========== ========== ========== ============ ========== ============

A WNS of 0 is given with the worst setup slack in parentheses. The hold figures are before clock tree
synthesis and hold repair.
