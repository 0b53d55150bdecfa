# Flufftail-FMA

Flufftail-FMA is the dual-issue FP32 lane block of a desktop GPU shader core, built in ASAP7 for 850 MHz
at the slow corner (SS, 0.63 V, 100 C). It takes pairs of decoded operations from the warp scheduler and
runs them on four lanes, each with two fused multiply-add pipes fed from four register banks. The block
is four hardened lane partitions (`fma_lane`, instances `u_lane0` to `u_lane3`) under a top level
(`flufftail`) that holds the operation queues, the issue stage, the uniform register file and the
register port. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

<img src="runs/flufftail_route.png" width="480" alt="Routed top, run R17">

The figures below come from run R17, `make -j3 signoff` of commit `bb9801e`, whose stages up to the top's
detailed route are R16's (a clean clone of commit `1ca8a00` with an empty build folder): the content stamps
took them over, and R17 ran the top's ECO stage again with the clock balance of `bb9801e`, then the top's
finish, both levels' whole sign-off and every own check. Commit `bb9801e` was merged into `main` at `140ef7c`.
Since commit `0c5b55e`, `main` also holds the lane trials of run R19: a lane ECO stage with its own clock
balance, a clock gate for each pipe side beside the lane's block gate, and a route ahead of the ECO stage cut
to 12 passes. They are not yet in a run of both levels, so the figures below are of `140ef7c`'s flow and
RTL (R17 and R18) unless a row names R19.

In R17 the lane gave SIGNOFF PASS. The top gave SIGNOFF OPEN, open only on its outline goal, which is missed
(die 40,208 um2 against at most 36,700 um2 in the locked limits; four attempts within the goal missed it, run
R13). So the block is not signed off at its frozen outline. The two own checks that failed on R16's top pass
on R17's: the flat clock skew is 82.7 ps against 100 ps at SS (R16: 117.9 ps), and flat hold at FF is +7.5 ps
(R16: -3.3 ps). The lane's own clock skew, 59.0 ps, stays over the specification's 50 ps lane budget.
Release 1.0 has not been made: its first run, R18 (`make -j3 signoff` of `140ef7c` from a clean clone), gave the
lane's SIGNOFF PASS, and its top's detailed route was stopped twice before its 64th pass (R18 record). The last run in which both levels
gave SIGNOFF PASS is R12, before the goal was locked.

## RTL freeze

The RTL was frozen at commit `73e1bdc` (the files under `rtl/` and `macros/`), on which both levels were built
and signed off in R12. It has changed twice since. At commit `1ca8a00` the top holds the lanes' load data at
zero while `ld_valid` is low (specification, section 7.4), for the one-pipe power ratio that R15 missed
(run R16). At commit `df71539` each pipe side of a lane gets a clock gate of its own beside the block gate
(specification, section 7.4), for the 58% one-pipe goal (run R19). Both leave every register's clock edges
and the cycle behaviour at the block's ports as they were; the lane's design, bench, coverage and mutant
checks passed on the second in the lane's own sign-off (R19), and both levels' in the test command's run on
commit `0c5b55e`.

The locked limits give the outline as `die_area_um2` goals of at most 7,270 um2 for the
lane and 36,700 um2 for the die (specification, section 10.5). The built outline is:

| Outline | Size | Area | Utilization |
|---|---|---|---|
| Die (`flufftail`) | 240.192 x 167.4 um | 40,208 um2 (core 240.192 x 166.32 um, 39,949 um2) | strip 32.8%, die 44.8% placed (R16) |
| Lane (`fma_lane`) | 56.16 x 125.28 um | 7,036 um2 (core 6,781 um2) | 54.9% placed (R16) |

The strip stands below 53% because its height is set by its routing (specification, section 10.4). Coverage
runs in CI from the freeze.

## Targets and results

The figures below come from the runs and commits named in the last columns (records in `runs/`). R12 was built
from commit `b4d7c47`, R14 from `ad3048f`, R15 from `fd6622d`, R16 from `1ca8a00`, and R17 from `bb9801e` on R16's
databases up to the top's detailed route. Sign-off figures are from the whole
`signoff run` of each level.
Figures that touch the fakeregfile macros rest on their typical-only views and are estimates.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sustained rate | at least 7.0 lane-FMAs per cycle | 7.111 (bench run workload), 3.556 with one pipe per lane | R16 | `1ca8a00` |
| Testbench | every run passes | 8 of 8 runs at both levels, resets at their specified minimum lengths; the bench also checks the one-pipe run and a random collection block against the model's issue schedule | R16 | `1ca8a00` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (top: 658 of 658 lines, 224 of 224 branches) | R16 | `1ca8a00` |
| Mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 and 15 of 20, top 28 of 30 and 18 of 20; the 12 survivors leave every port unchanged in every cycle of the 8 runs | R16 (figures), R12 and R14 (survivors) | `1ca8a00` |
| Gate-level simulation | every run passes on the synthesized and final netlists | passes at both levels | R17 | `bb9801e` |
| Latency, acceptance to bank write | at most 14 cycles | 12 (specification, section 4.1) | design | `73e1bdc` |
| Lane cells | estimate 22,000 | 17,183 after synthesis, 19,785 routed | R16 | `1ca8a00` |
| Top cells | estimate 11,500 | 17,026 after synthesis (R16), the scoreboard about 5,500 (R01) | R16, R01 | `1ca8a00` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, in `make signoff`'s run after the figures were recorded from R16 (the first run failed only on the record, wire length 2.0% over R12's) | R16 | `1ca8a00` |
| Lane setup and hold, func and shift | 0 or better at SS and FF | setup +48.8 ps (func, SS), hold +12.7 ps (FF); worst slew 0.296 ns against 0.32 ns | R16 | `1ca8a00` |
| Lane layout, DRC, LVS, equivalence | pass | pass (the kit has no antenna rules) | R16 | `1ca8a00` |
| Lane at the top's slew guarantee | 0 or better with 280 ps at every data input, no slew miss | setup +20.2 ps (SS), hold +12.7 ps (FF), no slew miss | R16 | `1ca8a00` |
| Lane IR drop | 0.8% (lane share of 2.4%) | VDD 0.14%, VSS 0.20% at 13.16 mW (estimates: fakeregfile views) | R16 | `1ca8a00` |
| Lane outline | at most 7,270 um2 | 7,036 um2 | R16 | `1ca8a00` |
| Lane clock tree, lane alone | 300 ps and 50 ps budgets | 250.8 to 309.7 ps at SS, 59.0 ps of skew without derates, over the 50 ps budget: the pipes' first stage earliest, the load buffer on the root clock latest (R16 record, section 7); the lane's sign-off gives 59.4 ps and 29.8 ps of port register skew | R16 | `1ca8a00` |
| Core clock insertion and skew, flat | 595 ps, 100 ps | 386.6 ps and 82.7 ps at SS, 257.8 ps and 62.2 ps at FF, on the final netlists (estimates: fakeregfile views); lane clock pins within 19.3 ps at SS; R16 gave 117.9 ps at SS | R17 | `bb9801e` |
| Top outline | at most 36,700 um2 | 40,208 um2, open (four attempts within the goal missed) | R16, R13 | `1ca8a00`, `c2eb673` |
| Top routing | routed, no violation | 0 global route overflow, 0 router violations after the route and after the ECO's new route | R17 | `bb9801e` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, open only on the outline goal (in the pending list); the record check passed against R16's recorded figures | R17 | `bb9801e` |
| Top setup and hold | 0 or better at SS and FF | sign-off setup +11.2 ps (func, SS), hold +7.5 ps (FF), worst slew 0.276 ns against 0.28 ns; flat timing setup +11.2 ps, hold +30.2 ps (SS) and +7.5 ps (FF), shift hold +30.2 and +7.5 ps | R17 | `bb9801e` |
| Flat timing check, own | no slack or slew miss in the flat block, each pin at its own level's slew limit | passes in both modes at SS and FF; no top or lane slew miss, and 64 lane pins at SS (32 at FF) between the top's 280 ps and the lane's 320 ps on nets that the lane drives. R16's netlists missed hold by 3.3 ps at FF | R17, R16 | `bb9801e`, `1ca8a00` |
| Top clock balance and setup in the ECO stage (flow) | - | five delay buffers taken out above the top's branch and lanes 1 and 2 (flat skew estimate 157.1 to 89.3 ps); extracted setup -33.0 ps, after repair +11.5 ps, hold repaired with 81 buffers; 231 nets changed, the whole top routed again to 0 violations in 3 hours 56 minutes, partly beside another run | R17 | `bb9801e` |
| Top hold buffers at the tree | - | 1,065 with chains by clock gate and a 10 ps margin, against 3,506 in R12 | R16, R12 | `1ca8a00`, `b4d7c47` |
| Top IR drop | 1.6% | VDD 0.84%, VSS 1.23% at 62.22 mW (estimates: fakeregfile views) | R17 | `bb9801e` |
| Utilization at first placement | 53% lane and strip | lane 54.9%; strip 32.8% and die 44.8% at placement, the strip's 38.88 um height set by its routing | R16 | `1ca8a00` |
| SLVT share | at most 25% of cells | lane 14.9% of 19,785 cells, whole block 15.8% of 98,990 cells, routed | R17 | `bb9801e` |
| Flops behind clock gates | at least 92% | lane 100% (each pipe 100%), top's own flops 98.6%, whole block 99.7% of 11,953, routed | R17 | `bb9801e` |
| Scan chains | 20 chains, shifted through | 20 chains, 11,949 flops, pass on the routed netlists | R17 | `bb9801e` |
| Four-state reset simulation | no control output unknown | passes on the routed netlists of both levels | R17 | `bb9801e` |
| Hand-off views | built and read back | `make views-check` passes (16 of 16): GDS, LEF, Liberty, SDC and pin order of both levels, and the top on the lane's models against the flat top at SS and FF in both modes | R17 | `bb9801e` |
| Bank enables | none without an access | none at 19 macros (16 lane banks, 2 queues, uniform) in the bench runs, on the RTL and on the final netlists | R17 | `bb9801e` |
| Idle and one-pipe power | 15% and 60% of full load | idle 5.2% (2.075 mW), one pipe 59.4% (23.658 of 39.860 mW) of standard-cell power at TT on the final netlists, against R16's 5.3% and 59.4% (23.691 of 39.895 mW); the goal of 58% is not met (estimates: fakeregfile views) | R17 | `bb9801e` |

## Pending sign-off items

The rows of `signoff/pending` are the following.

| Item | Figure |
|---|---|
| `flufftail:goals` | die 40,208 um2 against at most 36,700 um2 (R12, R13) |

## Building

The flow needs the installed tools only: `signoff`, OpenROAD with the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and Python 3.11.
`signoff` is the project's sign-off command and must be on the path. Every build stage runs at a thread
count pinned in the Makefile (the lane with 10, the top to global route with 4, its routing and ECO with 14),
though the lane's clock tree stage does not repeat itself at that count (run R18), so a rebuild gives
a run of its own rather than a copy.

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
- Release 1.0 is not made. Its first run, R18 (`make -j3 signoff` of `140ef7c` from a clean clone with an
  empty build folder), gave the lane's SIGNOFF PASS (setup +37.4 ps, hold +13.2 ps). Its top's detailed route
  runs to 64 passes, most of them at 1 to 5 violations, and was stopped twice before its end; its top's ECO
  stage, sign-off, own checks and views have not run (R18 record). The route ahead of the ECO stage now
  stops after 12 passes, since the ECO stage routes every wire again. The release run, R20, is `make -j3
  signoff` of `388aec2` of `main`, which holds R19's changes, from a clean clone with an empty build folder.
  Its lane's first sign-off failed on one register's clock-pin slew at TT (63.8 ps against 60 ps), left
  64.3 um from its leaf buffer when the tree builder moved its clock gate. Since `e283fdb` the ECO stage gives
  a register clock pin more than 45 um from its leaf buffer a buffer halfway. R20 was run again in its clone
  at that commit, where by the content stamps only the lane's ECO stage onwards and the top's stages from its
  floorplan ran again. Its lane then gave SIGNOFF PASS, 28 checks (setup +46.6 ps, hold +8.6 ps, skew
  45.0 ps, worst clock-pin slew 24.3 ps). Its top reached global route with 0 overflow at setup +7.7 ps
  and hold +7.6 ps, and its detailed route ended at 0 violations after 13 passes. `make` was stopped as the
  top's ECO stage began. At the top the stray clock step stays off since `f7e8e6b`: it takes the lane clock pins
  for register clock pins, measures from each instance's origin, and would have buffered all four (R20
  record, section 4.2); that weakness of the step is not fixed. The top's ECO stage, sign-off, own checks and views had not
  run at this writing. Because it was resumed after flow changes, R20 is not one uninterrupted run from an
  empty build folder.
- A rebuild at the pinned thread counts does not repeat a run bit for bit: R18's lane left R16's at the clock
  tree stage, whose detailed placement mirrored one instance more, and its figures differ from there (R18
  record, section 2.1). Each run's figures are its own.
- The flat clock check passes on R17 (82.7 ps at SS) because the ECO stage now takes out the tree builder's
  delay buffers that the routed wires do not need (R17 record). The tree builder itself still delays the
  top's branch to the lane model's longest clock path and balances the lane clock pins on its own wire
  estimate, and the same check on a placed top does not foretell the routed result (R16 record, section
  5.4), so the figure is known only after the ECO stage's route.
- The one-pipe power ratio is 59.4% (23.658 of 39.860 mW) against the 60% limit (R17; R16: 23.691 of 39.895
  mW); the goal of 58% is not met. `make power-breakdown` on R16 puts what holds it there in the lanes' clock trunk below the block gate
  (1.997 of 2.077 mW with one pipe), the delay buffers of both trees (1.48 mW in every run, 0.30 mW less than
  R15's in the lanes) and the top's clock tree and registers (R16 record, section 5.6). A gate per pipe above
  its stage gates and a lane tree without BUFx12f (R16 record, section 8) were named as next steps. On R16's tree, the trunk that reaches only the idle pipe's stages and operand slots takes 0.395 mW
  with one pipe busy, the most such a gate could take (58.4%), while the goal needs 0.552 mW from the
  one-pipe run alone or 1.314 mW from every run (R17 record, section 4). On branch `lane-clock-balance`
  (R19 record), a gate level above the stage and slot gates failed at the lane's global route (29 more delay
  buffers, `test_mode` 36.2 ps late at the new gates). A gate for each pipe side beside the block gate
  instead gives a lane that signs off alone (SIGNOFF PASS, 28 checks), and under R17's top the one-pipe ratio
  comes to 57.87% (23.057 of 39.843 mW), an estimate. The branch was merged into `main` at `0c5b55e`; that
  lane is not yet in a run of both levels.
- The top's ECO stage routes the whole top again (95 minutes in R15, 163 in R16, 3 hours 56 minutes in R17
  beside another run). Routing only the changed nets beside the kept wires, with the extraction in a second
  session, left 276 router violations that 64 passes did not remove (R16 record, section 4), so the flow was
  not changed.
- The lane's clock skew is 59.0 ps at SS without derates (R16, and the flat check of R17), over the
  specification's lane budget of 50 ps, and the lane's sign-off gives 59.4 ps (R18's lane: 60.3 ps). The
  lane's pipes' first stage comes earliest and its load buffer, which hangs on the lane's root clock, latest;
  without the load buffer the lane spans 51.3 ps (R16 record, section 7). A trial without BUFx12f in the lane's tree gave 86.3 ps
  against 97.7 ps of derated skew at the tree stage and the same slack at global route (section 8). On
  branch `lane-clock-balance` the lane gets an ECO stage with the top's clock balance applied to its own
  sinks: on R18's routed lane it takes out four delay buffers and the skew falls from 59.9 to 38.3 ps without
  derates, and the side-gate lane's sign-off gives 46.0 ps (R19 record). Merged into `main` at `0c5b55e`.
  R20's lane gives 45.0 ps in its sign-off (R20 record); the top on that lane has not been signed off yet.
- `make -j3 signoff` from a clean checkout took 4 hours 6 minutes to the top's GDS and 4 hours 41 minutes in
  all (R15). R16's top took longer, with a 141-minute route and a 163-minute ECO route. In R17 every own
  check passed and `make -j3 signoff` failed only on the top's SIGNOFF OPEN (R17 record, section 5.3).
- The lane's skew budget was moved from 40 ps to 50 ps and the lane pins' from 30 ps to 20 ps, after trials
  of the lane's tree gave no less skew (specification, section 11.1, run R14).
- The 12 surviving mutants change no port in any cycle of the bench (reset held inactive, test pins, power
  only), so no port-level test can catch them; the bank-enable check catches three of them.
- Figures that touch the fakeregfile macros rest on their typical-only timing views and are estimates: power,
  IR drop, the power ratios, and the slack and clock figures of paths through the macros.
- The lane's utilization after routing is 58.4%, above the 48 to 58% window, which the specification sets
  for the first placement (R12).
