# Flufftail-FMA

Flufftail-FMA is the dual-issue FP32 lane block of a desktop GPU shader core, built in ASAP7 for 850 MHz
at the slow corner (SS, 0.63 V, 100 C). It takes pairs of decoded operations from the warp scheduler and
runs them on four lanes, each with two fused multiply-add pipes fed from four register banks. The block
is four hardened lane partitions (`fma_lane`, instances `u_lane0` to `u_lane3`) under a top level
(`flufftail`) that holds the operation queues, the issue stage, the uniform register file and the
register port. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

<img src="runs/flufftail_route.png" width="480" alt="Routed top, run R12">

Neither level is signed off on the current flow. The top is not signed off at its frozen outline: its die is
40,208 um2 against the outline goal of at most 36,700 um2 in the locked limits, four attempts within the goal
missed it (run R13), and the goal stands open in `signoff/pending`. The last run in which both levels were
routed and gave SIGNOFF PASS is R12, before the goal was locked. The clean rebuild R14 (`make -j3 signoff`
from an empty build folder) failed the lane's sign-off on the slew of its `test_mode` tree, which the lane's
flow now repairs with margins. The top was routed with 0 violations, and its ECO stage repaired the
extracted setup from -28.2 ps to +12.0 ps, but the run was stopped during the ECO's new route, so the top
has no sign-off figure on the current flow. The open sign-off items are listed below with their figures.

## RTL freeze

The RTL is frozen at commit `73e1bdc` (the files under `rtl/` and `macros/`), on which both levels were built
and signed off in R12. The locked limits give the outline as `die_area_um2` goals of at most 7,270 um2 for the
lane and 36,700 um2 for the die (specification, section 10.5). The built outline is:

| Outline | Size | Area | Utilization |
|---|---|---|---|
| Die (`flufftail`) | 240.192 x 167.4 um | 40,208 um2 (core 240.192 x 166.32 um, 39,949 um2) | strip 32.5%, die 44.7% placed (R12) |
| Lane (`fma_lane`) | 56.16 x 125.28 um | 7,036 um2 (core 6,781 um2) | 54.8% placed (R12) |

The strip stands below 53% because its height is set by its routing (specification, section 10.4). Coverage
runs in CI from the freeze.

## Targets and results

The figures below come from the runs and commits named in the last columns (records in `runs/`). R12 was built
from commit `b4d7c47` and R14 from `ad3048f`. Sign-off figures are from the whole `signoff run` of each level.
Figures that touch the fakeregfile macros rest on their typical-only views and are estimates.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sustained rate | at least 7.0 lane-FMAs per cycle | 7.111 (bench run workload), 3.556 with one pipe per lane | R14 | `ad3048f` |
| Testbench | every run passes | 8 of 8 runs at both levels, resets at their specified minimum lengths; the bench of `30dfd1b` also checks the one-pipe run and a random collection block against the model's issue schedule, and passes at both levels | R14 | `ad3048f` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | R14 | `ad3048f` |
| Mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 and 15 of 20, top 28 of 30 and 18 of 20; the 12 survivors leave every port unchanged in every cycle of the 8 runs | R12, R14 | `ad3048f` |
| Gate-level simulation | every run passes on the synthesized and final netlists | passes at both levels | R12, R14 (lane) | `ad3048f` |
| Latency, acceptance to bank write | at most 14 cycles | 12 (specification, section 4.1) | design | `73e1bdc` |
| Lane cells | estimate 22,000 | 17,179 after synthesis | R14 | `ad3048f` |
| Top cells | estimate 11,500 | 16,789 after synthesis, the scoreboard about 5,500 | R01, R12 | `b4d7c47` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (the run's first sign-off failed only on two rows of the pending list that nothing failed under, which were then removed) | R15 | `fd6622d`, pending list `904c2f3` |
| Lane setup and hold, func and shift | 0 or better at SS and FF | setup +50.7 ps (func, SS), hold +10.4 ps (FF); worst slew 0.305 ns against 0.32 ns | R15 | `fd6622d` |
| Lane layout, DRC, LVS, equivalence | pass | pass (the kit has no antenna rules) | R15 | `fd6622d` |
| Lane at the top's slew guarantee | 0 or better with 280 ps at every data input, no slew miss | setup +17.4 ps (SS), hold +10.4 ps (FF), no slew miss | R15 | `fd6622d` |
| Lane IR drop | 0.8% (lane share of 2.4%) | VDD 0.14%, VSS 0.20% at 13.36 mW (estimates: fakeregfile views) | R15 | `fd6622d` |
| Lane outline | at most 7,270 um2 | 7,036 um2 | R15 | `fd6622d` |
| Lane clock tree, lane alone | 300 ps and 50 ps budgets | 250.8 to 299.0 ps at SS, 48.2 ps of skew, without derates | R12 | `b4d7c47` |
| Core clock insertion and skew, flat | 595 ps, 100 ps | 406.9 ps and 95.2 ps at SS, 262.4 ps and 52.1 ps at FF, on the final netlists (estimates: fakeregfile views) | R12 | `b4d7c47` |
| Top outline | at most 36,700 um2 | 40,208 um2, open (four attempts within the goal missed) | R12, R13 | `b4d7c47`, `c2eb673` |
| Top routing | routed, no violation | 0 global route overflow, 0 router violations after the route and after the ECO's new route | R12 | `b4d7c47` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, before the outline goal was locked; not reached on the current flow | R12, R14 | `b4d7c47` |
| Top setup and hold | 0 or better at SS and FF | sign-off setup +5.9 ps (func, SS), hold +17.3 ps (FF); flat timing setup +5.9 ps, hold +10.3 ps (SS) and +9.2 ps (FF), shift hold +33.1 and +12.0 ps | R12 | `b4d7c47` |
| Top setup after the ECO repair (flow) | - | extracted -28.2 ps, after repair +12.0 ps, hold +8.9 ps (R12: -37.0 and +10.7 ps); the new route not finished | R14 | `ad3048f` |
| Top hold buffers at the tree | - | 1,032 with chains by clock gate and a 10 ps margin, against 3,506 | R14, R12 | `ad3048f` |
| Top IR drop | 1.6% | VDD 0.84%, VSS 1.25% at 62.71 mW | R12 | `b4d7c47` |
| Utilization at first placement | 53% lane and strip | lane 54.8%; strip 32.5% and die 44.7% at placement, the strip's 38.88 um height set by its routing | R12 | `b4d7c47` |
| SLVT share | at most 25% of cells | lane 14.8% routed, whole block 15.7% of 101,075 cells routed | R12 | `b4d7c47` |
| Flops behind clock gates | at least 92% | lane 100% (each pipe 100%), top's own flops 98.6%, whole block 99.7% of 11,953, routed | R12 | `b4d7c47` |
| Scan chains | 20 chains, shifted through | 20 chains, 11,949 flops, pass on the routed netlists | R12 | `b4d7c47` |
| Four-state reset simulation | no control output unknown | passes on the routed netlists of both levels | R12 | `b4d7c47` |
| Bank enables | none without an access | none at 19 macros (16 lane banks, 2 queues, uniform) in 8 bench runs, on the RTL and on R12's final netlists | R12 | `30dfd1b` |
| Idle and one-pipe power | 15% and 60% of full load | idle 6.5%, one pipe 60.0% (24.207 of 40.346 mW, 59.998%) of standard-cell power at TT on the final netlists (estimates: fakeregfile views) | R12 | `b4d7c47` |

## Pending sign-off items

The rows of `signoff/pending` are the following.

| Item | Figure |
|---|---|
| `flufftail:goals` | die 40,208 um2 against at most 36,700 um2 (R12, R13) |
| `flufftail:record` | `runs/signoff.csv` holds R12's figures of the top, which the rebuilt top does not repeat |

## Building

The flow needs the installed tools only: `signoff`, OpenROAD with the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and Python 3.11.
`signoff` is the project's sign-off command and must be on the path. Every build stage runs at a thread
count pinned in the Makefile (the lane with 10, the top to global route with 4, its routing and ECO with 14),
so that a rebuild repeats a run.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: model test, locked limits, design, bench, coverage and mutants at both levels, the lane through global placement with its floorplan and scan checks, and the early sign-off of both levels |
| `make -j3 signoff` | both levels to GDS with the ECO stage, the whole `signoff run` of the lane and then of the top, and every own check below; it fails at the end with the list of misses (logs and results in `build/signoff`) |
| `make finish-BLOCK`, `make gds-BLOCK` | synthesis, floorplan, placement with scan stitching, clock tree, global and detailed routing, the top's ECO stage, extraction, and the GDS under `build/BLOCK/` |
| `make views`, `make views-check` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF in `func` and `shift`, netlist, SPEF for each corner, SDC for each mode, pin order), and each view read back in a fresh tool |
| `make check-BLOCK` | constraint, macro, supply, floorplan, scan chain and layer checks on a placed database |
| `make scan-shift-BLOCK`, `reset-sim-BLOCK` | patterns shifted through every chain, and the four-state reset simulation, on the final netlists |
| `make gating-BLOCK`, `vt-BLOCK`, `utilization-BLOCK`, `bank-enables`, `bank-enables-final` | gating coverage, SLVT share, utilization, and bank enables on the RTL and on the final netlists |
| `make flat-timing`, `clock-insertion`, `lane-input-slew`, `power-ratios` | flat timing of both levels in both modes at SS and FF, clock insertion and skew to every sink, the lane at the slew that the top guarantees at its pins, and the power ratios, on the final netlists |
| `make image-BLOCK` | a picture of a stage's database |
| `python3 tests/test_model.py` | the reference model's own test |
| `python3 scripts/review_cases.py` | each design review case against a copy of the RTL with the behaviour from before its fix |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes.

## Open items

- The top's outline goal is missed (above). The top's cells need a strip about 39 um tall for their routing,
  clock tree and hold repair, and a smaller top would change the architecture (run R13).
- The current flow has no whole sign-off run at either level. `make -j3 signoff` from a clean checkout takes
  about six hours (R14: the lane in 47 minutes, the top's detailed routing over 90 minutes at 14 threads) and
  is the next run.
- The one-pipe power ratio is 59.998% against the 60% limit and the goal of 58% (R12). The pipe 1 side of each
  lane falls to 3% of its full-load power, and the ratio is held by power that every run pays: the clock
  trees' delay buffers, the lane trunk, the bench's noise on `ld_data` while `ld_valid` is low, and one
  operand source gate for both pipes. Weaker delay buffers lengthened both trees by 90 to 100 ps, and the
  other changes are RTL changes to the frozen design, so none was made (R14).
- Margins: the top's setup closed at +5.9 ps in R12, and at global route in R14 the `scan_en` tree to the
  register port's SE pins read -4.5 ps under its set_max_delay, after the design-wide slew limit went to
  280 ps. The flat clock skew is 95.2 ps against 100 ps (R12).
- The lane's skew budget was moved from 40 ps to 50 ps and the lane pins' from 30 ps to 20 ps, after trials
  of the lane's tree gave no less skew (specification, section 11.1, run R14).
- The 12 surviving mutants change no port in any cycle of the bench (reset held inactive, test pins, power
  only), so no port-level test can catch them; the bank-enable check catches three of them.
- Figures that touch the fakeregfile macros rest on their typical-only timing views and are estimates: power,
  IR drop, the power ratios, and the slack and clock figures of paths through the macros.
- The lane's utilization after routing is 58.4%, above the 48 to 58% window, which the specification sets
  for the first placement (R12).
- The hand-off views and their read-back checks ran on R12's databases only; `make views` on the current
  flow waits for its first whole run.
