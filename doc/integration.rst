===========================================
Flufftail-FMA Integration Datasheet
===========================================

1. Block
========

Flufftail-FMA is a hard block of 240.192 x 167.4 um in ASAP7 with a core clock of 850 MHz at SS. It holds
four lane partitions (``fma_lane``, instances ``u_lane0`` to ``u_lane3`` from west to east) under a top level
(``flufftail``), and it is placed in the chip as one macro. Its function, ports and registers are given in the
specification and in the interface specification.

The figures below come from run R22 unless another run is named: ``make -j3 signoff`` from a new clean
clone with an empty build folder, its lane built at ``f271f3b`` (the same lane inputs as ``b523b4b``) and its
top at ``b523b4b``, followed by ``make -j4 -k signoff views-check`` at ``2ac4d63`` on the same build, which
ran both levels' sign-off, the own checks and the views. In R22 the lane gives SIGNOFF PASS. The top gives
SIGNOFF OPEN, open only on its outline goal. The block is therefore not signed off at its frozen outline,
because its die of 40,208 um2 exceeds the outline goal of 36,700 um2. Every one of the project's 16 own
checks passes on R22. The last run in which both levels gave SIGNOFF PASS is R12, before the goal was
locked. Figures that rest on the memory macros' typical-only views are marked as estimates (section 10).

The RTL has changed three times since the freeze: at ``1ca8a00`` the top holds the lanes' load data at zero
while ``ld_valid`` is low, at ``df71539`` each pipe side of a lane gets a clock gate beside the lane's block
gate, and at ``b523b4b`` the issue stage holds the lane enable one cycle past a core reset, so that the first
pair after a core reset computes on its own operands (specification, Resets, section 7.2).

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
Top     62.15 mW                  VDD        0.84%         1.6%
Top     62.15 mW                  VSS        1.22%         1.6%
Lane    13.17 mW                  VDD        0.18%         0.8%
Lane    13.17 mW                  VSS        0.18%         0.8%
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
Earliest sink       276.5 ps   177.3 ps   98.7 ps    60.6 ps
Mean                317.5 ps   211.2 ps   100.0 ps   62.0 ps
Latest sink         349.4 ps   241.5 ps   101.7 ps   63.8 ps
Skew                73.0 ps    64.2 ps    3.1 ps     3.2 ps
Lane clock pins     88.3 to    64.3 to    -          -
                    111.2 ps   82.7 ps
=================== ========== ========== ========== ==========

The limits are 595 ps of insertion delay and 100 ps of skew for ``clk`` at SS, and the neighbouring blocks
balance to this 595 ps figure. The block's latest sink arrives 245.6 ps before it at SS, and the skew of
73.0 ps meets its limit with 27.0 ps to spare. The top's registers run from 277.6 to 349.4 ps, the latest in
the issue stage, and the lanes' from 276.5 to 345.8 ps; inside each lane the registers span 48.6 ps at SS and
38.5 ps at FF. The top's ECO stage took out two of the tree builder's delay buffers, one above the top's
branch and lane 1 and one above the top's branch, which the routed wires did not need (R22 record), and the
lane clock pins lie within 22.9 ps of each other at SS, 2.9 ps over the 20 ps that the specification's
split of the skew limit gives them (specification, Clock, section 11.1). Insertion delay and skew were not measured at TT. The
figures touch the macros' clock pins, so they are estimates (section 10).

4.2 Reference of the port budgets
---------------------------------

The port budgets count from the mean clock arrival at the block's registers (interface specification,
Ports, section 1). In the block's sign-off and in its SDC this is the arrival at the register nearest the
mean over the top's registers, ``u_issue.u_scoreboard.g_row[1].bits[58]_reg`` for ``clk`` at SS (R22; each
corner picks its own register). The mean arrivals of the sign-off are given in the following table (R22; R20
gave 305.6, 235.2 and 198.3 ps for ``clk``).

========== ========== ========== ==========
Clock      SS         TT         FF
========== ========== ========== ==========
clk        310.6 ps   237.4 ps   199.1 ps
clk_reg    96.5 ps    72.8 ps    60.5 ps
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
``scan_en``, ``test_mode``           25% of the ``clk`` period outside at ``clk`` endpoints and 25% of the
                                     ``clk_reg`` period at ``clk_reg`` endpoints, setup and hold against each
                                     endpoint's own clock, and the other clock's launch bounded to 10 ns with
                                     no hold check
``rst_n``, ``rst_reg_n``             bounded to one period of their own clock (1176 ps and 10 ns), no hold
                                     check
Register-port crossings              from the request, address and write-data registers into ``clk``, and
                                     from the acknowledge and read-data registers into ``clk_reg``, each
                                     bounded to one ``clk`` period (1176 ps), no hold check
==================================== =========================================================================

The worst slack at each interface's ports, read with the hand-off SDC at SS in ``func``, is given in the
following table (section 9), from R22's views by ``scripts/port_slack.py``.

============================== ======= ============== ==============
Interface                      Ports   Setup (ps)     Hold (ps)
============================== ======= ============== ==============
Scheduler link, inputs         93      +360.3         +80.7
``sched_ready``                1       +533.2         +112.7
Load link and store credit,    144     +8.1           +46.8
inputs
Load credit and store link,    130     +238.8         +128.9
outputs
Register port, inputs          42      +5,786.4       +40.4
Register port, outputs         33      +5,811.9       +98.9
Test inputs                    22      +44.7          +53.1
Scan outputs                   20      +402.3         +102.9
``rst_n``, ``rst_reg_n``       2       +832.7         not checked
============================== ======= ============== ==============

The load link's worst setup, +8.1 ps at ``ld_valid``, is the top's worst setup path. The test inputs' worst
setup, +44.7 ps at ``scan_en``, is its input budget on ``clk`` to the scan enable of a scoreboard register.
At the 77 ``clk_reg`` flops of chain 19, ``scan_en`` is timed against ``clk_reg``: in the flat block on the
final netlists its setup slack is +6,745.4 ps at SS, and its hold slack +325.6 ps at SS and +202.2 ps at FF
(R22 record).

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
positive difference means that the model reads more slack than the flat top (R22, ``func``).

======= ========= ====== ============ ============ ===================== ==============================
Corner  Group     Check  Flat worst   Model worst  Model minus flat      Most optimistic pin
======= ========= ====== ============ ============ ===================== ==============================
SS      port      setup  +96.5 ps     +70.9 ps     -44.4 to +21.6 ps     ``u_lane1/scan_enable``
SS      port      hold   +85.3 ps     +104.4 ps    -19.9 to +27.1 ps     ``u_lane2/st_data[3]``
SS      register  setup  +385.1 ps    +381.0 ps    -44.6 to +13.0 ps     ``u_lane1/read_address[14]``
SS      register  hold   +136.6 ps    +144.2 ps    -55.9 to +27.1 ps     ``u_lane3/load_entry[0]``
FF      port      setup  +303.2 ps    +286.4 ps    -20.3 to +24.9 ps     ``u_lane1/scan_enable``
FF      port      hold   +22.1 ps     +27.2 ps     -20.9 to +22.8 ps     ``u_lane2/st_data[3]``
FF      register  setup  +596.5 ps    +579.5 ps    -27.7 to +6.0 ps      ``u_lane0/read_address[14]``
FF      register  hold   +45.9 ps     +50.7 ps     -38.1 to +14.5 ps     ``u_lane3/load_entry[0]``
======= ========= ====== ============ ============ ===================== ==============================

The model can read up to 27.1 ps more hold slack than the flat top in ``func`` and 28.9 ps in ``shift``
(R20: 34.1 ps and 45.7 ps), because it takes the lane's clock pin at an ideal edge and each check as a single
value. The lane boundary is therefore judged by the flat timing of both levels (``make flat-timing``), which
gives a hold slack of +18.8 ps at SS and +2.0 ps at FF in ``func`` (R22). Both are inside a lane, on the scan
path into ``g_pipe[1].u_pipe.control_e1[3]_reg`` that the lane's own sign-off reads at +18.9 ps and +2.1 ps,
and which the top on the lane models does not see. On the whole design the top on the lane models reads setup
+8.1 ps and hold +31.1 ps at SS, and hold +6.3 ps at FF, where the flat top reads +4.0 ps, +18.8 ps and
+2.0 ps. In R16 flat hold missed by 3.3 ps at FF, from ``scan_en`` to the scan enables of 14 of the queue's
spare-pair registers, because input budgets count from the mean clock arrival, which in the flat session
takes in the lanes' registers; the ECO stage now repairs ``scan_en``'s hold against that flat mean as well
(R17 record, section 2). The block's own models were not compared with a flat chip, and their accuracy at
the block's ports was not measured.

6. Resets
=========

Each clock domain has its own reset (``rst_n`` for ``clk``, ``rst_reg_n`` for ``clk_reg``). Both are asserted
asynchronously and released through a two-flip-flop synchronizer inside the block, so the chip needs no
synchronizer of its own. Either reset may be asserted alone or together with the other. The minimum
lengths, the effects of each reset alone and the first edges at which transfers are taken again are given in
the specification (Resets, section 7.2) and in the interface specification (Resets,
section 6, and Ordering and outcomes, section 5). ``rst_n`` is shared with the warp scheduler and the
load-store unit, and no credit is owed around it. The testbench passes every run at both levels with the
resets at their minimum lengths (R16; the bench items of both levels' sign-off pass in R22, the first pair
after a core reset included).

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
16 to 18     top                         ``clk``     863 each
19           top, register port          ``clk_reg`` 77
============ =========================== =========== ===================================================

The 20 chains hold 11,950 flops. In ``shift`` both clocks run at 100 MHz, and the ports are held at the values
in the following table.

================ ========
Port             Value
================ ========
``test_mode``    1
``scan_en``      1
``rst_n``        1
``rst_reg_n``    1
================ ========

The shift simulation passes through every chain of the final netlists (``make scan-shift-flufftail``, R22).
Flat timing in ``shift`` closes with a hold slack of +18.8 ps at SS and +2.0 ps at FF, and the SDC read-back
gives a setup slack of +1,004.3 ps at SS (R22).

8. Power
========

The standard-cell power of the block at TT, from ``make power-ratios`` on the final netlists of both levels
with the activity of the testbench's runs, is given in the following table (R22). The macros add 2.449 mW in
each run. Every figure is an estimate (section 10).

============================= ================ ============== ================
Load                          Standard cells   With macros    Ratio
============================= ================ ============== ================
Full load (sustained window)  39.776 mW        42.225 mW      100%
One pipe per lane busy        23.040 mW        25.489 mW      57.9% (limit 60%)
Idle                          2.114 mW         4.563 mW       5.3% (limit 15%)
============================= ================ ============== ================

Both ratios meet their limits, and the one-pipe ratio meets the project's goal of 58% by 0.1 points with the
pipe side gates of ``df71539`` (R20: 57.8%; R17, without them, gave 59.4% and 5.2%; R15 60.1% and 6.5% before
the change of commit ``1ca8a00``). ``make power-breakdown`` gives where each run's power goes.

The sign-off's figure for the sustained workload at TT, on which the IR drop of section 3.2 rests, is
62.15 mW for the block and 13.17 mW for a lane (R22), with each memory macro counted at 1.0 mW at one access
per cycle. Power was not measured at SS or FF.

9. Views read back
==================

``make views-check`` reads every view back in a fresh session of the tool named in the following table, and
it fails if any check fails. Each check was seen to fail on a bad input. The results are those of the R22
views, on which all 16 checks passed.

============= ========= ============================================ ============================================
View          Tool      Compared with                                Result (R22)
============= ========= ============================================ ============================================
Pin order     Python    the LEF's pins, edges, layers, directions    489 and 319 pins agree
                        and offsets
LEF           OpenROAD  the finished database: size, every pin's     both levels agree, supply pins on M9 (top)
                        shapes, supply pins, obstructions on every   and M6 (lane), obstructions on M1 to M9 and
                        layer that carries wiring                    M1 to M6
GDS           KLayout   the DEF's instances of every master, the     one top cell each, 240.192 x 167.4 um and
                        LEF's size, the lane's size, the obstructed  56.16 x 125.28 um, 55,402 and 45,803
                        metals                                       instances agree, 4 lanes merged, 50 and 34
                                                                     layers with shapes
Liberty       OpenSTA   the pin order: every pin and direction, in   6 models per level load with 489 and 319
                        each corner and mode                         pins and both supplies
SDC           OpenROAD  the project's constraints of each mode: the  identical in both modes at both levels, for
                        slack figures and the slack at every port    example top setup +8.1 ps and hold +31.1 ps
                                                                     (func, SS)
Lane models,  OpenSTA   the flat top with the lane netlist and SPEF  section 5.2, within the 30 ps that the check
top netlist                                                          allows at SS and FF in both modes
and SPEF
============= ========= ============================================ ============================================

The SDC read-back of R22 gives the same figures from the project's constraints and from the written SDC:
setup +24.2 ps and hold +18.9 ps for the lane (with 280 ps at its data inputs), +8.1 ps and +31.1 ps for the
top in ``func`` at SS, and +1,004.3 ps and +31.1 ps for the top in ``shift``. The flat session on the views
gives the whole design the figures of ``make flat-timing`` (setup +4.0 ps and hold +18.8 ps at SS in
``func``, and hold +2.0 ps at FF).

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
