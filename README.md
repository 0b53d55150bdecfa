# Flufftail-FMA

Flufftail-FMA is the dual-issue FP32 lane block of a desktop GPU shader core, built in ASAP7 for 850 MHz
at the slow corner (SS, 0.63 V, 100 C). It takes pairs of decoded operations from the warp scheduler and
runs them on four lanes, each with two fused multiply-add pipes fed from four register banks. The block
is four hardened lane partitions (`fma_lane`, instances `u_lane0` to `u_lane3`) under a top level
(`flufftail`) that holds the operation queues, the issue stage, the uniform register file and the
register port. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

<img src="runs/flufftail_route.png" width="480" alt="Routed top, run R15">

The last whole run, R15, built both levels with `make -j3 signoff` from a clean clone of commit `fd6622d` with
an empty build folder. The lane gives SIGNOFF PASS. The top gives SIGNOFF OPEN: its 27 other checks pass, and
two stood open in `signoff/pending`. The first is the outline goal: the top's die is 40,208 um2 against the
goal of at most 36,700 um2 in the locked limits, and four attempts within the goal missed it (run R13). The
second was the record of its figures, whose cell area and wire length moved from R12's; a second sign-off
run of the top with `--record` wrote R15's figures to `runs/signoff.csv`, and its pending row was removed, so
the outline goal is the one open item of the top. The top is therefore not signed off at its frozen outline.
Two of the project's own checks fail: the power ratios, where one busy pipe per lane takes 60.1% of full-load standard-cell power against the 60% limit, and the flat timing check, which
counts 76 slew misses inside the lanes against the top's 280 ps limit where the lane's own limit is 320 ps
(below, and run R15). The last run in which both levels gave SIGNOFF PASS is R12, before the goal was locked.

## RTL freeze

The RTL is frozen at commit `73e1bdc` (the files under `rtl/` and `macros/`), on which both levels were built
and signed off in R12. The locked limits give the outline as `die_area_um2` goals of at most 7,270 um2 for the
lane and 36,700 um2 for the die (specification, section 10.5). The built outline is:

| Outline | Size | Area | Utilization |
|---|---|---|---|
| Die (`flufftail`) | 240.192 x 167.4 um | 40,208 um2 (core 240.192 x 166.32 um, 39,949 um2) | strip 32.6%, die 44.8% placed (R15) |
| Lane (`fma_lane`) | 56.16 x 125.28 um | 7,036 um2 (core 6,781 um2) | 54.9% placed (R15) |

The strip stands below 53% because its height is set by its routing (specification, section 10.4). Coverage
runs in CI from the freeze.

## Targets and results

The figures below come from the runs and commits named in the last columns (records in `runs/`). R12 was built
from commit `b4d7c47`, R14 from `ad3048f` and R15 from `fd6622d`. Sign-off figures are from the whole `signoff run` of each level.
Figures that touch the fakeregfile macros rest on their typical-only views and are estimates.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sustained rate | at least 7.0 lane-FMAs per cycle | 7.111 (bench run workload), 3.556 with one pipe per lane | R15 | `fd6622d` |
| Testbench | every run passes | 8 of 8 runs at both levels, resets at their specified minimum lengths; the bench also checks the one-pipe run and a random collection block against the model's issue schedule | R15 | `fd6622d` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | R15 | `fd6622d` |
| Mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 and 15 of 20, top 28 of 30 and 18 of 20; the 12 survivors leave every port unchanged in every cycle of the 8 runs | R15 (figures), R12 and R14 (survivors) | `fd6622d` |
| Gate-level simulation | every run passes on the synthesized and final netlists | passes at both levels | R15 | `fd6622d` |
| Latency, acceptance to bank write | at most 14 cycles | 12 (specification, section 4.1) | design | `73e1bdc` |
| Lane cells | estimate 22,000 | 17,179 after synthesis, 19,812 routed | R15 | `fd6622d` |
| Top cells | estimate 11,500 | 16,789 after synthesis, the scoreboard about 5,500 | R01, R12 | `b4d7c47` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (the run's first sign-off failed only on two rows of the pending list that nothing failed under, which were then removed) | R15 | `fd6622d`, pending list `904c2f3` |
| Lane setup and hold, func and shift | 0 or better at SS and FF | setup +50.7 ps (func, SS), hold +10.4 ps (FF); worst slew 0.305 ns against 0.32 ns | R15 | `fd6622d` |
| Lane layout, DRC, LVS, equivalence | pass | pass (the kit has no antenna rules) | R15 | `fd6622d` |
| Lane at the top's slew guarantee | 0 or better with 280 ps at every data input, no slew miss | setup +17.4 ps (SS), hold +10.4 ps (FF), no slew miss | R15 | `fd6622d` |
| Lane IR drop | 0.8% (lane share of 2.4%) | VDD 0.14%, VSS 0.20% at 13.36 mW (estimates: fakeregfile views) | R15 | `fd6622d` |
| Lane outline | at most 7,270 um2 | 7,036 um2 | R15 | `fd6622d` |
| Lane clock tree, lane alone | 300 ps and 50 ps budgets | 250.8 to 299.0 ps at SS, 48.2 ps of skew, without derates (not measured again in R15; the lane's sign-off reads 30.4 ps of port register skew) | R12, R15 | `b4d7c47`, `fd6622d` |
| Core clock insertion and skew, flat | 595 ps, 100 ps | 401.2 ps and 99.3 ps at SS, 259.2 ps and 54.6 ps at FF, on the final netlists (estimates: fakeregfile views) | R15 | `fd6622d` |
| Top outline | at most 36,700 um2 | 40,208 um2, open (four attempts within the goal missed) | R15, R13 | `fd6622d`, `c2eb673` |
| Top routing | routed, no violation | 0 global route overflow, 0 router violations after the route and after the ECO's new route | R15 | `fd6622d` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed, open on the outline goal and the record (both in the pending list); the figures were then recorded from R15 and the record row removed | R15 | `fd6622d` |
| Top setup and hold | 0 or better at SS and FF | sign-off setup +13.6 ps (func, SS), hold +8.5 ps (FF); flat timing setup +13.6 ps, hold +25.7 ps (SS) and +4.1 ps (FF), shift hold +30.5 and +8.5 ps | R15 | `fd6622d` |
| Flat timing check, own | no slack or slew miss in the flat block | FAIL: slack passes, 76 slew misses at SS and 68 at FF, all at 19 pins inside each lane (283 to 305 ps), judged against the top's 280 ps where the lane's limit is 320 ps | R15 | `fd6622d` |
| Top setup after the ECO repair (flow) | - | extracted +2.1 ps, after repair +21.3 ps, hold +8.3 ps; 277 nets changed, the whole top routed again to 0 violations in 95 minutes | R15 | `fd6622d` |
| Top hold buffers at the tree | - | 953 with chains by clock gate and a 10 ps margin, against 3,506 in R12 | R15, R12 | `fd6622d` |
| Top IR drop | 1.6% | VDD 0.85%, VSS 1.24% at 62.88 mW (estimates: fakeregfile views) | R15 | `fd6622d` |
| Utilization at first placement | 53% lane and strip | lane 54.9%; strip 32.6% and die 44.8% at placement, the strip's 38.88 um height set by its routing | R15 | `fd6622d` |
| SLVT share | at most 25% of cells | lane 14.8% of 19,812 cells, whole block 16.1% of 98,747 cells, routed | R15 | `fd6622d` |
| Flops behind clock gates | at least 92% | lane 100% (each pipe 100%), top's own flops 98.6%, whole block 99.7% of 11,953, routed | R15 | `fd6622d` |
| Scan chains | 20 chains, shifted through | 20 chains, 11,949 flops, pass on the routed netlists | R15 | `fd6622d` |
| Four-state reset simulation | no control output unknown | passes on the routed netlists of both levels | R15 | `fd6622d` |
| Hand-off views | built and read back | `make views-check` passes: GDS, LEF, Liberty, SDC and pin order of both levels, and the top on the lane's models against the flat top at SS and FF in both modes | R15 | `fd6622d` |
| Bank enables | none without an access | none at 19 macros (16 lane banks, 2 queues, uniform) in the bench runs, on the RTL and on the final netlists | R15 | `fd6622d` |
| Idle and one-pipe power | 15% and 60% of full load | idle 6.5%, one pipe 60.1% (24.348 of 40.517 mW) of standard-cell power at TT on the final netlists, over the 60% limit (R12: 59.998%); estimates on the fakeregfile views | R15 | `fd6622d` |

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
- The flat timing check fails on 76 slew misses at SS (68 at FF): 19 pins inside each lane at 283 to 305 ps,
  on nets inside the lanes. The flat session reads the top's constraints, which hold the whole design to
  280 ps, while the lane's limit is 320 ps, which its own sign-off passes (worst 305.3 ps). The check does not
  yet judge each pin against its own level's limit, and it stays in as a miss (R15).
- The flat clock skew is 99.3 ps against 100 ps at SS, and the flat hold at FF is +4.1 ps (R15).
- The one-pipe power ratio is 60.1% (24.348 of 40.517 mW) against the 60% limit and the goal of 58% (R15),
  where R12 gave 59.998%, so the requirement is missed on the current flow. The pipe 1 side of each
  lane falls to 3% of its full-load power, and the ratio is held by power that every run pays: the clock
  trees' delay buffers, the lane trunk, the bench's noise on `ld_data` while `ld_valid` is low, and one
  operand source gate for both pipes. Weaker delay buffers lengthened both trees by 90 to 100 ps, and the
  other changes are RTL changes to the frozen design, so none was made (R14).
- The top's ECO stage routes the whole top again (95 minutes in R15), because the extraction in its session
  changes the routed wires as the router reads them. With the extraction in a second session, only the
  changed nets were routed again, but a trial did not run to its end (R15), so the flow was not changed.
- `make -j3 signoff` from a clean checkout took 4 hours 6 minutes to the top's GDS and 4 hours 41 minutes in
  all (R15).
- The lane's skew budget was moved from 40 ps to 50 ps and the lane pins' from 30 ps to 20 ps, after trials
  of the lane's tree gave no less skew (specification, section 11.1, run R14).
- The 12 surviving mutants change no port in any cycle of the bench (reset held inactive, test pins, power
  only), so no port-level test can catch them; the bank-enable check catches three of them.
- Figures that touch the fakeregfile macros rest on their typical-only timing views and are estimates: power,
  IR drop, the power ratios, and the slack and clock figures of paths through the macros.
- The lane's utilization after routing is 58.4%, above the 48 to 58% window, which the specification sets
  for the first placement (R12).
