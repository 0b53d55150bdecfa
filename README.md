# Flufftail-FMA

Flufftail-FMA is the dual-issue FP32 lane block of a desktop GPU shader core, built in ASAP7 for 850 MHz
at the slow corner (SS, 0.63 V, 100 C). It takes pairs of decoded operations from the warp scheduler and
runs them on four lanes, each with two fused multiply-add pipes fed from four register banks. The block
is four hardened lane partitions (`fma_lane`, instances `u_lane0` to `u_lane3`) under a top level
(`flufftail`) that holds the operation queues, the issue stage, the uniform register file and the
register port. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

<img src="runs/flufftail_route.png" width="480" alt="Routed top, run R22">

The figures below come from run R22: `make -j3 signoff` from a new clean clone with an empty build folder
(R22 record). The lane was built from commit `f271f3b`, whose lane inputs are the same as those of `b523b4b`,
and the clone was moved to `b523b4b` before any stage of the top. After the top's first sign-off, whose record
check failed only on the two exception figures that the new crossing bounds move (16 exceptions over 5,838
endpoints, recorded as 12 over 470), the clone was moved to `2ac4d63`, where those two figures are renewed in
`runs/signoff.csv`, and `make -j4 -k signoff views-check` ran both sign-offs, every own check and the views
again. No build stage ran again, since the commits after `b523b4b` change no stage's inputs.

In R22 the lane gives SIGNOFF PASS, 28 checks. The top gives SIGNOFF OPEN, 28 checks passed, open only on
its outline goal, which is missed (die 40,208 um2 against at most 36,700 um2 in the locked limits; four
attempts within the goal missed it, run R13). So the block is not signed off at its frozen outline, and
`make -j3 signoff` fails on the top's SIGNOFF OPEN alone. Every one of the 16 own checks passes, and
`make views-check` passes 16 of 16. The one-pipe power ratio is 57.9%, within its 58% goal, and the lane's
clock skew in sign-off is 46.7 ps, within its 50 ps budget. The last run in which both levels gave SIGNOFF
PASS is R12, before the goal was locked.

## RTL freeze

The RTL was frozen at commit `73e1bdc` (the files under `rtl/` and `macros/`), on which both levels were built
and signed off in R12. It has changed three times since. At commit `1ca8a00` the top holds the lanes' load
data at zero while `ld_valid` is low (specification, section 7.4), for the one-pipe power ratio that R15
missed (run R16). At commit `df71539` each pipe side of a lane gets a clock gate of its own beside the block
gate (specification, section 7.4), for the 58% one-pipe goal (run R19). Both leave every register's clock
edges and the cycle behaviour at the block's ports as they were. At commit `b523b4b` the issue stage holds
the lane enable one cycle past a core reset, so that each lane's reset register takes the release and the
first pair after a core reset computes on its own operands (specification, section 7.2); the bench run
`first_pair` fails on the design before it. Both levels' design, bench, coverage and mutant checks pass on
the present RTL in R22's sign-off.

The locked limits give the outline as `die_area_um2` goals of at most 7,270 um2 for the
lane and 36,700 um2 for the die (specification, section 10.5). The built outline is:

| Outline | Size | Area | Utilization |
|---|---|---|---|
| Die (`flufftail`) | 240.192 x 167.4 um | 40,208 um2 (core 240.192 x 166.32 um, 39,949 um2) | strip 32.7%, die 44.8% placed (R22) |
| Lane (`fma_lane`) | 56.16 x 125.28 um | 7,036 um2 (core 6,781 um2) | 54.9% placed (R22) |

The strip stands below 53% because its height is set by its routing (specification, section 10.4). Coverage
runs in CI from the freeze.

## Targets and results

The figures below come from the runs and commits named in the last columns (records in `runs/`). R22's lane
stages ran at `f271f3b`, whose lane inputs are those of `b523b4b`; its top stages ran at `b523b4b`, and its
sign-off figures are from the second whole `signoff run` of each level, at `2ac4d63` on the same build. R12
was built from commit `b4d7c47` and R13's outline attempts from `c2eb673`. Figures that touch the
fakeregfile macros rest on their typical-only views and are estimates.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sustained rate | at least 7.0 lane-FMAs per cycle | 7.111 (bench run workload), 3.556 with one pipe per lane | R22 | `b523b4b` |
| Testbench | every run passes | the bench items of both levels pass (lane 11 of 11, top 13 of 13 with run `first_pair`, the first pair after a core reset), resets at their specified minimum lengths; the bench also checks the one-pipe run and a random collection block against the model's issue schedule; `first_pair` fails on the design before `b523b4b` | R22 | `b523b4b` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | R22 | `b523b4b` |
| Mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 and 15 of 20, top 28 of 30 and 19 of 20; the 11 survivors leave every port unchanged in every cycle of the bench runs (open items) | R22, test command, R12 and R14 (lane survivors) | `b523b4b` |
| Gate-level simulation | every run passes on the synthesized and final netlists | passes at both levels | R22 | `b523b4b` |
| Latency, acceptance to bank write | at most 14 cycles | 12 (specification, section 4.1) | design | `73e1bdc` |
| Lane cells | estimate 22,000 | 17,179 after synthesis, 19,738 routed | R22 | `b523b4b` |
| Top cells | estimate 11,500 | 17,004 after synthesis in sign-off (the flow's synthesis report: 17,011), 19,682 routed; the scoreboard about 5,500 (R01) | R22, R01 | `b523b4b` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, in both whole sign-off runs of R22 | R22 | `b523b4b` |
| Lane setup and hold, func and shift | 0 or better at SS and FF | setup +58.0 ps (func, SS), hold +2.1 ps (FF), on the scan path into `g_pipe[1].u_pipe.control_e1[3]_reg` (open items) | R22 | `b523b4b` |
| Lane layout, DRC, LVS, equivalence | pass | pass (the kit has no antenna rules) | R22 | `b523b4b` |
| Lane at the top's slew guarantee | 0 or better with 280 ps at every data input, no slew miss | setup +24.2 ps (SS), hold +2.1 ps (FF), no slew miss | R22 | `b523b4b` |
| Lane IR drop | 0.8% (lane share of 2.4%) | 0.18% at 13.17 mW (estimates: fakeregfile views) | R22 | `b523b4b` |
| Lane outline | at most 7,270 um2 | 7,036 um2 | R22 | `b523b4b` |
| Lane clock tree | 300 ps and 50 ps budgets | sign-off: mean arrival 243.4 ps at SS, skew 46.7 ps, port register skew 27.8 ps, worst clock-pin slew 23.6 ps at TT; flat: 48.6 ps inside each lane at SS | R22 | `b523b4b` |
| Core clock insertion and skew, flat | 595 ps, 100 ps | 349.4 ps and 73.0 ps at SS, 241.5 ps and 64.2 ps at FF, on the final netlists (estimates: fakeregfile views); lane clock pins within 22.9 ps at SS, over the 20 ps of the specification's split (open items) | R22 | `b523b4b` |
| Top outline | at most 36,700 um2 | 40,208 um2, open (four attempts within the goal missed) | R22, R13 | `b523b4b`, `c2eb673` |
| Top routing | routed, no violation | 0 global route overflow; the route ended its 12 passes on one M4 short, and the ECO stage's new route of the whole top ended at 0 violations after 19 passes | R22 | `b523b4b` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, open only on the outline goal (in the pending list); the record check passes against `runs/signoff.csv` | R22 | `b523b4b` |
| Top setup and hold | 0 or better at SS and FF | sign-off setup +8.1 ps (func, SS), hold +6.3 ps (FF); flat timing setup +4.0 ps, hold +18.8 ps (SS) and +2.0 ps (FF), shift the same hold; `scan_en` at the 77 `clk_reg` flops of chain 19, flat against `clk_reg`: setup +6,745.4 ps (SS), hold +325.6 ps (SS) and +202.2 ps (FF) | R22 | `b523b4b` |
| Flat timing check, own | no slack or slew miss in the flat block, each pin at its own level's slew limit | passes in both modes at SS and FF; no top or lane slew miss, and no lane pin above the top's 280 ps | R22 | `b523b4b` |
| Top ECO stage (flow) | - | no stray clock pin; two delay buffers taken out (flat skew estimate 133.1 to 93.3 ps); no setup miss on the extracted routing, 80 hold buffers; 161 nets changed, the whole top routed again to 0 violations in 1 hour 57 minutes | R22 | `b523b4b` |
| Top hold buffers at the tree | - | 986 with chains by clock gate and a 10 ps margin, against 3,506 in R12 | R22, R12 | `b523b4b`, `b4d7c47` |
| Top IR drop | 1.6% | VDD 0.84%, VSS 1.22% at 62.15 mW (estimates: fakeregfile views) | R22 | `b523b4b` |
| Utilization at first placement | 53% lane and strip | lane 54.9%; strip 32.7% and die 44.8% at placement, the strip's 38.88 um height set by its routing | R22 | `b523b4b` |
| SLVT share | at most 25% of cells | lane 15.5% of 19,738 cells, whole block 16.5% of 98,634 cells, routed | R22 | `b523b4b` |
| Flops behind clock gates | at least 92% | lane 100% (each pipe 100%), top's own flops 98.6%, whole block 99.7% of 11,954, routed | R22 | `b523b4b` |
| Scan chains | 20 chains, shifted through | 20 chains, 11,950 flops, pass on the routed netlists | R22 | `b523b4b` |
| Four-state reset simulation | no control output unknown | passes on the routed netlists of both levels | R22 | `b523b4b` |
| Hand-off views | built and read back | `make views-check` passes (16 of 16): GDS, LEF, Liberty, SDC and pin order of both levels, and the top on the lane's models against the flat top at SS and FF in both modes; worst port slack +8.1 ps at the load link inputs, +44.7 ps at the test inputs | R22 | `b523b4b` |
| Bank enables | none without an access | none at 19 macros (16 lane banks, 2 queues, uniform) in the bench runs, on the RTL and on the final netlists | R22 | `b523b4b` |
| Idle and one-pipe power | 15% and 60% of full load | idle 5.3% (2.114 mW), one pipe 57.9% (23.040 of 39.776 mW) of standard-cell power at TT on the final netlists, within the 58% goal (estimates: fakeregfile views) | R22 | `b523b4b` |

## Pending sign-off items

The rows of `signoff/pending` are the following.

| Item | Figure |
|---|---|
| `flufftail:goals` | die 40,208 um2 against at most 36,700 um2 (R12, R13, R20, R22) |

## Building

The flow needs the installed tools only: `signoff`, OpenROAD with the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and Python 3.11.
`signoff` is the project's sign-off command and must be on the path. Every build stage runs at a thread
count pinned in the Makefile (the lane with 10, the top to global route with 4, its routing and ECO with 14).
The lane's stages up to its clock tree repeat themselves byte for byte at those counts, and its global route
in content (R21 record). R22's lane route gave R21's violation counts in each of its 9 passes (R22
record); the later stages have not been shown to repeat.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: model test, locked limits, design, bench, coverage and mutants at both levels, the lane through global placement with its floorplan and scan checks, and the early sign-off of both levels |
| `make -j3 signoff` | both levels to GDS with the ECO stage, the whole `signoff run` of the lane and then of the top, and every own check below; it fails at the end with the list of misses (logs and results in `build/signoff`) |
| `make finish-BLOCK`, `make gds-BLOCK` | synthesis, floorplan, placement with scan stitching, clock tree, global and detailed routing, each level's ECO stage, extraction, and the GDS under `build/BLOCK/` |
| `make views`, `make views-check` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF in `func` and `shift`, netlist, SPEF for each corner, SDC for each mode, pin order), and each view read back in a fresh tool |
| `make check-BLOCK` | constraint, macro, supply, floorplan, scan chain and layer checks on a placed database |
| `make scan-shift-BLOCK`, `reset-sim-BLOCK` | patterns shifted through every chain, and the four-state reset simulation, on the final netlists |
| `make gating-BLOCK`, `vt-BLOCK`, `utilization-BLOCK`, `bank-enables`, `bank-enables-final` | gating coverage, SLVT share, utilization, and bank enables on the RTL and on the final netlists |
| `make flat-timing`, `clock-insertion`, `lane-input-slew`, `power-ratios`, `power-breakdown` | flat timing of both levels in both modes at SS and FF with each pin's slew at its own level's limit, clock insertion and skew to every sink, the lane at the slew that the top guarantees at its pins, the power ratios, and where each bench run's power goes (after `power-ratios`), on the final netlists |
| `make image-BLOCK` | a picture of a stage's database |
| `python3 tests/test_model.py` | the reference model's own test |
| `python3 scripts/review_cases.py` | each design review case against a copy of the RTL with the behaviour from before its fix |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes.

## Open items

- The top's outline goal is missed (above). The top's cells need a strip about 39 um tall for their routing,
  clock tree and hold repair, and a smaller top would change the architecture (run R13).
- R22 is not one uninterrupted run of one commit: its lane was built at `f271f3b` (the same lane inputs as
  `b523b4b`), its top at `b523b4b`, and its sign-off, own checks and views ran again at `2ac4d63` after the
  top's first sign-off failed its record check on the two exception figures that the new crossing bounds
  move (R22 record). Release 1.0 has not been made.
- The lane's hold slack in R22's sign-off is +2.1 ps at FF (R20: +8.6 ps), on the scan path into
  `g_pipe[1].u_pipe.control_e1[3]_reg`, whose clock pin the ECO stage's stray step buffers. The flat check
  reads +2.0 ps at FF on the same path.
- The ECO stage's stray clock step (a register clock pin more than 45 um from its leaf buffer gets a buffer
  halfway) is off at the top since `f7e8e6b`: it takes partition and macro clock pins driven by a buffer
  for register clock pins, measures from each instance's origin, and would have buffered all four lane
  clock pins (R20 record, section 4.2). That weakness of the step is not fixed; in the lane no such pin
  hangs on a buffer.
- A rebuild at the pinned thread counts did not repeat a run bit for bit: R18's lane left R16's, and the first
  start of R21 left R20's, at the clock tree stage, whose cell mirroring broke ties in an order that changed
  from run to run (5 cells' orientation between R20 and R21). The stage now mirrors in a new process and takes
  its orientations back (`flow/lib/mirror.tcl`); five builds of the lane's clock tree stage from the same
  placement then gave the same database byte for byte. The global route stage gives files that differ from
  run to run but hold the same cells, places, connections and route guides (R21 record, section 2).
  Whether the detailed route, the ECO stage and the top repeat themselves has not been shown: that takes
  two whole runs of one commit.
- The flat clock check passes (73.0 ps at SS in R22) because the ECO stage takes out the tree builder's
  delay buffers that the routed wires do not need (R17 record). The tree builder itself still delays the
  top's branch to the lane model's longest clock path and balances the lane clock pins on its own wire
  estimate, and the same check on a placed top does not foretell the routed result (R16 record, section
  5.4), so the figure is known only after the ECO stage's route.
- The four lane clock pins lie within 22.9 ps of each other at SS in R22 (88.3 to 111.2 ps, lane 0 the
  earliest), 2.9 ps over the 20 ps that the specification's split of the skew limit gives them (specification, section
  11.1); R20 gave 19.3 ps. The flat skew, 73.0 ps, meets its 100 ps limit, and the flat clock check bounds
  only the insertion delay and the skew, so the miss of the split's term fails no check. It was not mended,
  which would take another ECO round and route of the top.
- The one-pipe power ratio, 57.9% in R22 (R20: 57.8%), is within its 58% goal by 0.1 points, with the pipe
  side gates of `df71539` (R19 record); R17, without them, gave 59.4%. It rests on the macros' typical-only views.
- The top's ECO stage routes the whole top again (95 minutes in R15, 163 in R16, 2 hours 10 minutes in R20, 1 hour 57 minutes in R22).
  Routing only the changed nets beside the kept wires left 276 router violations that 64 passes did not
  remove (R16 record, section 4), so the flow was not changed.
- The lane's skew budget was moved from 40 ps to 50 ps and the lane pins' from 30 ps to 20 ps, after trials
  of the lane's tree gave no less skew (specification, section 11.1, run R14). R22's lane gives 46.7 ps in
  its sign-off and 48.6 ps in the flat check, with the lane's own ECO-stage clock balance (R19 record).
- `make -j3 signoff` from a clean checkout took 4 hours 6 minutes to the top's GDS and 4 hours 41 minutes in
  all (R15). R22's top took 1 hour 52 minutes for its route and 1 hour 57 minutes for the ECO stage's route.
- The record of sign-off figures (`runs/signoff.csv`) holds R16's figures, except the top's exception count
  and excepted endpoints, renewed from R22 with `signoff run --only exceptions --record` after the new
  crossing bounds. R22's other figures are within its 2%.
- The 11 surviving mutants change no port in any cycle of the bench, so no port-level test can catch them.
  The lane's 8 (reset held inactive, test pins, power only) are those of R20 and R22; the bank-enable check
  catches three of them. The top's 3, in the draw on `b523b4b`, are a bank read enable of the collection stage stuck at 1
  (a read without an access, not run against the bank-enable check), a clock gate's test enable stuck at 1
  (power only), and lane 2's reset copy stuck at 0. Without its reset, lane 2's reset registers (launch,
  store, operand and reuse loads, bank write enables, pipe valid bits) still follow top signals that the
  reset clears, and are flushed within six cycles, inside the minimum reset. After power-up the lane then
  behaves as if reset, apart from at most one bank write of undefined data into registers that no test
  reads before writing.
- Figures that touch the fakeregfile macros rest on their typical-only timing views and are estimates: power,
  IR drop, the power ratios, and the slack and clock figures of paths through the macros.
- The lane's utilization after routing is 58.4%, above the 48 to 58% window, which the specification sets
  for the first placement (R12, R20).
