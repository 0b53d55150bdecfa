===========================================
Flufftail-FMA Integration Datasheet
===========================================

1. Block
========

Flufftail-FMA is a hard block of 240.192 x 167.4 um in ASAP7 with a core clock of 850 MHz at SS. It holds
four lane partitions (``fma_lane``, instances ``u_lane0`` to ``u_lane3`` from west to east) under a top level
(``flufftail``), and it is placed in the chip as one macro. Its function, ports and registers are given in the
specification and in the interface specification.

The figures below come from run R17 unless another run is named: ``make -j3 signoff`` of commit ``bb9801e``,
whose stages up to the top's detailed route are those of run R16 (a clean checkout of commit ``1ca8a00``),
and whose top ECO stage, with the clock balance of section 4.1, finish, sign-off and own checks ran anew. In
R17 the lane gave SIGNOFF PASS. The top gave SIGNOFF OPEN, open only on its outline goal. The block is
therefore not signed off at its frozen outline, because its die of 40,208 um2 exceeds the outline goal of
36,700 um2. Every one of the project's own checks passes on R17, the flat clock skew at SS (section 4.1) and
flat hold at FF (section 5.2) among them, which failed on R16. The last run in which both levels gave SIGNOFF
PASS is R12, before the goal was locked. Figures that rest on the memory macros' typical-only views are
marked as estimates (section 10).

Commit ``1ca8a00`` changes the top's RTL once since the freeze: the top holds the lanes' load data at zero
while ``ld_valid`` is low, with the same cycle behaviour at the ports.

1.1 Hand-off views
------------------

``make views`` writes the views of each level under ``build/BLOCK/views`` from its finished database, and
``make views-check`` reads them back (section 9). The views are listed in the following table.

================ ======================================== =====================================================
View             Lane (``fma_lane``)                      Block (``flufftail``)
================ ======================================== =====================================================
GDS              ``fma_lane.gds``                         ``flufftail.gds``, with the lane's layout merged in
LEF abstract     ``fma_lane.lef``, read by the top        ``flufftail.lef``, for the chip
Liberty, func    ``fma_lane_SS.lib``, ``_TT``, ``_FF``    ``flufftail_SS.lib``, ``_TT``, ``_FF``
Liberty, shift   ``fma_lane_SS_shift.lib`` and so on      ``flufftail_SS_shift.lib`` and so on
Netlist          ``fma_lane.v``                           ``flufftail.v``, which instantiates ``fma_lane``
SPEF             ``fma_lane_SS.spef``, ``_TT``, ``_FF``   ``flufftail_SS.spef``, ``_TT``, ``_FF``
SDC              ``fma_lane_func.sdc``, ``_shift.sdc``    ``flufftail_func.sdc``, ``_shift.sdc``
Pin order        ``fma_lane.pins``                        ``flufftail.pins``
================ ======================================== =====================================================

The block's netlist and SPEF cover the top level only, so a flat chip netlist or a flat extraction also needs
the lane's files. ASAP7 has one set of extraction rules, so the three SPEF files of a level hold one
extraction under each corner's name. The SDC files are written resolved from the project's constraints
(``constraints/``): every port budget names the register that it counts from, and the files read without the
project's own procedures.

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle with its origin at the south-west corner. The lanes stand in a row at R0 on a 3.24 um
south margin, and the strip that holds the top's logic and macros covers the north 38.88 um. The outline is
given in the following table.

============================ ===================================================
Item                         Value
============================ ===================================================
Die                          240.192 x 167.4 um (40,208 um2)
Lanes                        56.16 x 125.28 um each, at x 0, 61.344, 122.688 and 184.032 um, y 3.24 um
Channels between lanes       5.184 um, no cells
Strip                        y 128.52 to 167.4 um
============================ ===================================================

2.2 Pin sides
-------------

The ports and their edges are listed in the interface specification (Port list, section 1.1). Every signal pin
lies on the die edge, and its place is given in the following table (offsets as defined in section 2.3).

======= ======= ===================================================== ==================================
Edge    Layer   Ports                                                 Offset (um)
======= ======= ===================================================== ==================================
north   M7      ``clk``                                               120.080, the M7 track nearest the centre
north   M7      ``sched_valid``, ``sched_op``, ``sched_ready``,       195.024 to 207.056
                ``rst_n``
south   M7      ``ld_data``, ``st_data`` and ``ld_mask`` bits of      24.528 to 32.720, 86.096 to 94.288,
                lanes 0 to 3, under their lane                        147.536 to 155.728, 208.848 to
                                                                      217.040
south   M7      ``ld_valid``, ``ld_warp``, ``ld_reg``,                117.584 to 120.912, in the channel
                ``ld_credit``, ``st_valid``, ``st_credit``            between lanes 1 and 2
west    M4      ``clk_reg``, ``rst_reg_n``, ``reg_*``                 128.604 to 139.548
east    M4      ``test_mode``, ``scan_en``, ``scan_in``,              128.604 to 134.508
                ``scan_out``
======= ======= ===================================================== ==================================

2.3 Pin order
-------------

The pin order file (``BLOCK.pins``) lists every signal pin once, edge by edge in the order north, east,
south and west. Along the north and south edges the pins run from west to east, and along the east and west
edges from south to north. The offset is the pin's centre along its edge, from the west end of the north and
south edges and from the south end of the east and west edges. The supply pins are straps and are given in
the LEF only (section 3.2). The columns of the file are given in the following table.

=========== ==================================================================
Column      Content
=========== ==================================================================
edge        north, east, south or west
order       position along the edge, from 1
offset_um   pin centre along the edge in um, to 1 nm
layer       pin layer
direction   input or output
pin         port name, with the bit in brackets
=========== ==================================================================

The file is written from the finished database, and ``scripts/pin_order.py`` checks it against the LEF: the
same pins, each on the same edge and layer with the same direction and offset, and no supply pin. Of the 489
pins of the block, 96 are on the north edge, 42 on the east, 274 on the south and 77 on the west. The lane's
319 pins are on its north (253) and south (66) edges on M5.

3. Layers and power
===================

3.1 Layers
----------

The top routes its signals on M1 to M7 and each lane on M1 to M6, and M8 and M9 carry power only. The block's
LEF obstructs M1 to M9 over the whole die, so the chip routes nothing over the block. The lane's LEF obstructs
M1 to M6, and the top routes M7 over the lanes. The GDS holds no layout for the memory macros
(``fakeregfile_128x64``, ``fakeregfile_32x46``, ``fakeregfile_64x64``), whose cells are left empty because
the kit gives them none (section 10).

3.2 Power grid and supply
-------------------------

The grid is described in the specification (Layers and grid, section 10.3). The chip takes the supply from bumps
at a 50 um pitch on M9, VDD and VSS alternating in both directions. The bumps are centred at x 5, 55, 105, 155
and 205 um and y 25, 75 and 125 um, with VDD at (5, 25), which gives 8 VDD and 7 VSS bumps. The M9 straps are
1.8 um wide and come in pairs every 6 um (VSS from x 5 um, VDD from x 8 um), so each 16 um pad lands on two
or three straps of its net. The M8 straps are 1.5 um wide at a pair pitch of 5.4 um, and both layers cover the
whole die.

The LEF gives the supply pins as the following shapes per layer. The M9 straps are where the supply is
taken. The shapes on M1, M2, M6 and M8 are the ends of rails and straps at the die edge.

====== ======= ======= ======= ======= =======
Pin    M1      M2      M6      M8      M9
====== ======= ======= ======= ======= =======
VDD    138     138     16      60      39
VSS    142     142     16      62      40
====== ======= ======= ======= ======= =======

The static IR drop of each level is given in the following table. The limit of 3% at 1.25 times full-load
power is shared between the levels (specification, Static IR drop, section 11.3). The sign-off feeds the top's
grid at three points across each pad on every M9 strap beneath it.

======= ========================= ========== ============= ==========
Level   Power (sign-off, TT)      Rail       Drop          Limit
======= ========================= ========== ============= ==========
Top     62.25 mW                  VDD        0.84%         1.6%
Top     62.25 mW                  VSS        1.23%         1.6%
Lane    13.16 mW                  VDD        0.14%         0.8%
Lane    13.16 mW                  VSS        0.20%         0.8%
======= ========================= ========== ============= ==========

4. Clocks
=========

4.1 Insertion delay and skew
----------------------------

``clk`` enters at the centre of the north edge and ``clk_reg`` on the west edge (section 2.2). The clock
arrival at every flop and macro clock pin, measured from the clock port on the final netlists of both levels
with their extracted parasitics and without the timing derates (``make clock-insertion``), is given in the
following table.

=================== ========== ========== ========== ==========
Figure              clk SS     clk FF     clk_reg SS clk_reg FF
=================== ========== ========== ========== ==========
Earliest sink       303.9 ps   195.6 ps   98.5 ps    60.9 ps
Mean                347.3 ps   230.8 ps   99.6 ps    61.9 ps
Latest sink         386.6 ps   257.8 ps   100.5 ps   63.2 ps
Skew                82.7 ps    62.2 ps    2.0 ps     2.3 ps
Lane clock pins     101.8 to   76.8 to    -          -
                    121.1 ps   88.0 ps
=================== ========== ========== ========== ==========

The limits are 595 ps of insertion delay and 100 ps of skew for ``clk`` at SS, and the neighbouring blocks
balance to this 595 ps figure. The block's latest sink arrives 208.4 ps before it at SS, and the skew of
82.7 ps meets its limit with 17.3 ps to spare (R16: 117.9 ps). The top's registers run from 303.9 to 375.4 ps
and the lanes' from 311.0 to 386.6 ps, the latest being load data registers of lane 2. The top's ECO stage
took out five of the tree builder's delay buffers above the top's branch and lanes 1 and 2, which the routed
wires did not need (R17 record, section 3), so the lane clock pins lie within 19.3 ps of each other at SS
(R16: 30.7 ps). Insertion delay and skew were not measured at TT. The figures touch the macros' clock pins,
so they are estimates (section 10).

4.2 Reference of the port budgets
---------------------------------

The port budgets count from the mean clock arrival at the block's registers (interface specification,
Ports, section 1). In the block's sign-off and in its SDC this is the arrival at the register nearest the
mean over the top's registers, ``u_issue.u_scoreboard.g_row[8].bits[29]_reg`` for ``clk`` (R17; R16:
``g_row[5].bits[20]_reg``). The mean
arrivals of the sign-off are given in the following table (R17; R16 gave 388.9, 298.9 and 252.0 ps for
``clk``, its top's branch then being delayed to the lane model's longest clock path).

========== ========== ========== ==========
Clock      SS         TT         FF
========== ========== ========== ==========
clk        336.7 ps   258.1 ps   217.0 ps
clk_reg    96.2 ps    72.6 ps    60.4 ps
========== ========== ========== ==========

5. Port timing
==============

5.1 Budgets, drive and load
---------------------------

The budgets of the scheduler link, the load and store links and the register port are given in the
interface specification (Port timing, section 1.2), and they hold in ``func`` and ``shift``. The block's
constraints add the budgets and assumptions in the following table.

==================================== =========================================================================
Item                                 Constraint
==================================== =========================================================================
Input drive                          a BUFx4_ASAP7_75t_R at every input
Output load                          5 fF at every output
Transition                           at most 280 ps at every pin, lane pins included (320 ps in R12)
Test ports on ``clk``                25% of the ``clk`` period outside (294 ps in ``func``)
``scan_in[19]``, ``scan_out[19]``    25% of the ``clk_reg`` period outside (2.5 ns)
``rst_n``, ``rst_reg_n``             bounded to one period of their own clock (1176 ps and 10 ns), no hold
                                     check
``clk`` to ``clk_reg``               each direction bounded to one ``clk`` period (1176 ps), no hold check
==================================== =========================================================================

The worst slack at each interface's ports, read with the hand-off SDC at SS in ``func``, is given in the
following table (section 9), from R17's views by ``scripts/port_slack.py`` (R16's worst was +51.8 ps at the
load link inputs).

============================== ======= ============== ==============
Interface                      Ports   Setup (ps)     Hold (ps)
============================== ======= ============== ==============
Scheduler link, inputs         93      +329.4         +79.2
``sched_ready``                1       +519.6         +125.3
Load link and store credit,    144     +100.9         +60.9
inputs
Load credit and store link,    130     +321.1         +125.1
outputs
Register port, inputs          42      +5,783.1       +42.1
Register port, outputs         33      +5,804.5       +97.5
Test inputs                    22      +78.0          +62.3
Scan outputs                   20      +387.8         +97.9
``rst_n``, ``rst_reg_n``       2       +809.2         not checked
============================== ======= ============== ==============

5.2 Timing models
-----------------

Each Liberty model is written by ``write_timing_model`` in an OpenROAD session of its own, from the finished
database with its extracted parasitics, propagated clocks and the mode's constraints. A session with several
corners gives the fast model the slow delays and hides its hold misses. The models are written without a
driving cell on any input, the clock ports included, because the model would count that cell into every arc
and the level above times its own drivers. The model's checks are single values. Hold is taken at an ideal
edge at every input, and setup at the largest transition that the level above delivers, so that both are
bounds. The clock pin is taken at an ideal edge.

The ``shift`` models differ from the ``func`` models only in the pins that shift holds constant, which have
no arcs: ``test_mode``, ``scan_en``, ``rst_n`` and ``rst_reg_n`` of the block, and ``test_mode``,
``scan_enable`` and ``lane_reset`` of the lane. Every other arc of the two modes agrees within 0.001 ps at
each corner (R12).

The block's models take setup at an ideal edge, because the chip drives every input with a BUFx4
(interface specification, Port timing, section 1.2). The lane's models take setup at 280 ps, the slew to
which the top holds every lane pin, since the top's broadcast nets reach them at up to 293 ps (R12, when the
limit was 320 ps). Taken at an ideal edge, the lane's setup read up to 74.5 ps more slack at its pins than the
flat top (R12). The top's sign-off in R12 read lane models that took setup at an ideal edge. On models that
took setup at 320 ps, R12's top figures at SS in ``func`` were unchanged (setup +5.9 ps, hold +36.0 ps), and
its worst input slack was +69.2 ps at the load link.

The top was timed on the lane's models and compared pin by pin with the flat top, in which the lanes are
their netlists and SPEF views (section 9). The slack at the lane pins is given in the following table, for
the pins at the lane's ports (port) and for those that top registers drive or read (register), where a
positive difference means that the model reads more slack than the flat top (R17, ``func``).

======= ========= ====== ============ ============ ===================== ==============================
Corner  Group     Check  Flat worst   Model worst  Model minus flat      Most optimistic pin
======= ========= ====== ============ ============ ===================== ==============================
SS      port      setup  +112.7 ps    +104.6 ps    -36.3 to +16.2 ps     ``u_lane1/scan_in[2]``
SS      port      hold   +84.3 ps     +102.6 ps    -26.9 to +33.3 ps     ``u_lane2/scan_out[3]``
SS      register  setup  +368.3 ps    +344.6 ps    -55.5 to +16.4 ps     ``u_lane2/read_enable[0]``
SS      register  hold   +130.1 ps    +141.8 ps    -55.2 to +24.8 ps     ``u_lane3/read_address[10]``
FF      port      setup  +323.5 ps    +305.3 ps    -21.0 to +11.7 ps     ``u_lane1/scan_in[2]``
FF      port      hold   +25.1 ps     +31.7 ps     -21.9 to +22.3 ps     ``u_lane1/scan_out[3]``
FF      register  setup  +572.4 ps    +566.1 ps    -33.7 to +6.6 ps      ``u_lane0/read_address[23]``
FF      register  hold   +48.9 ps     +57.2 ps     -39.1 to +13.3 ps     ``u_lane3/read_address[10]``
======= ========= ====== ============ ============ ===================== ==============================

The model can read up to 33.3 ps more hold slack than the flat top (R16: 59.1 ps), because it takes the
lane's clock pin at an ideal edge and each check as a single value. The lane boundary is therefore judged by
the flat timing of both levels (``make flat-timing``), which gives a hold slack of +30.2 ps at SS and +7.5 ps
at FF in ``func`` (R17). On the whole design the top on the lane models reads the same setup and hold as the
flat top at SS, and at FF the same hold with 8.3 ps more setup. In R16 flat hold missed by 3.3 ps at FF, from
``scan_en`` to the scan enables of 14 of the queue's spare-pair registers, because input budgets count from
the mean clock arrival, which in the flat session takes in the lanes' registers; the ECO stage now repairs
``scan_en``'s hold against that flat mean as well (R17 record, section 2). The block's own models were not compared with a flat chip, and their accuracy at the block's
ports was not measured.

6. Resets
=========

Each clock domain has its own reset (``rst_n`` for ``clk``, ``rst_reg_n`` for ``clk_reg``). Both are asserted
asynchronously and released through a two-flip-flop synchronizer inside the block, so the chip needs no
synchronizer of its own. Either reset may be asserted alone or together with the other. The minimum
lengths, the effects of each reset alone and the first edges at which transfers are taken again are given in
the specification (Resets, section 7.2) and in the interface specification (Resets,
section 6, and Ordering and outcomes, section 5). ``rst_n`` is shared with the warp scheduler and the
load-store unit, and no credit is owed around it. The testbench passes 8 of 8 runs at both levels with the
resets at their minimum lengths (R16).

7. Scan
=======

The block has 20 scan chains that never mix clocks. Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` on the
east edge, and every chain inverts, because the scan flop has only an inverted output. The chains are given
in the following table.

============ =========================== =========== ===================================================
Chains       Place                       Clock       Flops
============ =========================== =========== ===================================================
0 to 15      lane k holds chains 4k to   ``clk``     581, 580, 580 and 580 in each lane
             4k+3
16 to 18     top                         ``clk``     862, 863 and 863
19           top, register port          ``clk_reg`` 77
============ =========================== =========== ===================================================

The 20 chains hold 11,949 flops. In ``shift`` both clocks run at 100 MHz, and the ports are held at the values
in the following table.

================ ========
Port             Value
================ ========
``test_mode``    1
``scan_en``      1
``rst_n``        1
``rst_reg_n``    1
================ ========

The shift simulation passes through every chain of the final netlists (``make scan-shift-flufftail``, R17).
Flat timing in ``shift`` closes with a hold slack of +30.2 ps at SS and +7.5 ps at FF, and the SDC read-back
gives a setup slack of +1,014.3 ps at SS (R17).

8. Power
========

The standard-cell power of the block at TT, from ``make power-ratios`` on the final netlists of both levels
with the activity of the testbench's runs, is given in the following table (R17). The macros add 2.449 mW in
each run. Every figure is an estimate (section 10).

============================= ================ ============== ================
Load                          Standard cells   With macros    Ratio
============================= ================ ============== ================
Full load (sustained window)  39.860 mW        42.309 mW      100%
One pipe per lane busy        23.658 mW        26.107 mW      59.4% (limit 60%)
Idle                          2.075 mW         4.524 mW       5.2% (limit 15%)
============================= ================ ============== ================

Both ratios meet their limits (R16 gave 59.4% and 5.3%, R15 60.1% and 6.5% before the changes of commit
``1ca8a00``). The
project's goal of 58% for one pipe is not met; ``make power-breakdown`` gives where each run's power goes.

The sign-off's figure for the sustained workload at TT, on which the IR drop of section 3.2 rests, is
62.22 mW for the block and 13.16 mW for a lane (R17), with each memory macro counted at 1.0 mW at one access
per cycle. Power was not measured at SS or FF.

9. Views read back
==================

``make views-check`` reads every view back in a fresh session of the tool named in the following table, and
it fails if any check fails. Each check was seen to fail on a bad input. The results are those of the R17
views, on which all 16 checks passed.

============= ========= ============================================ ============================================
View          Tool      Compared with                                Result (R17)
============= ========= ============================================ ============================================
Pin order     Python    the LEF's pins, edges, layers, directions    489 and 319 pins agree
                        and offsets
LEF           OpenROAD  the finished database: size, every pin's     both levels agree, supply pins on M9 (top)
                        shapes, supply pins, obstructions on every   and M6 (lane), obstructions on M1 to M9 and
                        layer that carries wiring                    M1 to M6
GDS           KLayout   the DEF's instances of every master, the     one top cell each, 240.192 x 167.4 um and
                        LEF's size, the lane's size, the obstructed  56.16 x 125.28 um, 55,563 and 45,814
                        metals                                       instances agree, 4 lanes merged, 50 and 34
                                                                     layers with shapes
Liberty       OpenSTA   the pin order: every pin and direction, in   6 models per level load with 489 and 319
                        each corner and mode                         pins and both supplies
SDC           OpenROAD  the project's constraints of each mode: the  identical in both modes at both levels, for
                        slack figures and the slack at every port    example top setup +11.2 ps and hold +30.2 ps
                                                                     (func, SS)
Lane models,  OpenSTA   the flat top with the lane netlist and SPEF  section 5.2, within the 30 ps that the check
top netlist                                                          allows at SS and FF in both modes
and SPEF
============= ========= ============================================ ============================================

The SDC read-back of R17 gives the same figures from the project's constraints and from the written SDC:
setup +20.2 ps and hold +28.4 ps for the lane (with 280 ps at its data inputs), +11.2 ps and +30.2 ps for
the top in ``func`` at SS, and +1,014.3 ps and +30.2 ps for the top in ``shift``. The flat session on the
views gives the whole design the figures of ``make flat-timing`` (setup +11.2 ps and hold +30.2 ps at SS in
``func``, and hold +7.5 ps at FF).

10. Estimates on typical-only macro views
=========================================

The memory macros (``fakeregfile_128x64`` in the lanes, ``fakeregfile_32x46`` and ``fakeregfile_64x64`` at
the top) have a typical-corner timing view only and no layout. Their timing carries a derate of 10% at every
corner. The following figures rest on these views and are estimates:

- the power figures and ratios of section 8 and the IR drop of section 3.2,
- the insertion delay and skew of section 4.1, which reach the macros' clock pins,
- the slack of every path through a macro, at both levels and in every timing model,
- the arcs of the Liberty models that start or end at a macro, such as the lane's bank address inputs.

The GDS of both levels holds empty cells in place of the macros, so the chip must merge the macros' own
layouts before any full-chip check.
