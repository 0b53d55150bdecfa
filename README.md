# Flufftail-FMA

Flufftail-FMA is the dual-issue FP32 lane block of a desktop GPU shader core, built in ASAP7 for 850 MHz
at the slow corner (SS, 0.63 V, 100 C). It takes pairs of decoded operations from the warp scheduler and
runs them on four lanes, each with two fused multiply-add pipes fed from four register banks. The block
is four hardened lane partitions (`fma_lane`, instances `u_lane0` to `u_lane3`) under a top level
(`flufftail`) that holds the operation queues, the issue stage, the uniform register file and the
register port. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

![Routed lane](runs/fma_lane_route.png)

![Routed top](runs/flufftail_route.png)

The lane is signed off at its frozen outline. The top is not signed off at the frozen outline: its die is
40,208 um2 against the outline goal of at most 36,700 um2 in the locked limits, and that goal stands open in
`signoff/pending`. Before the goal was locked, a whole `signoff run` gave SIGNOFF PASS on the routed lane and
then on the routed top, in the modes `func` and `shift`, with nothing pending (run R12). The top's strip is 38.88 um tall,
because it carries all the top's horizontal routing, its macros stand upright with the queues at the east end,
its port buffers stand beside their pins, and its setup, slew and hold were repaired once more on the
extracted routing by the ECO stage. Setup closes at +5.9 ps and one busy pipe per lane takes 59.998% of
full-load standard-cell power (an estimate, on the fakeregfile macros' typical views), so both pass with
little margin. The RTL is frozen (below). Open items are listed at the end.

## RTL freeze

The RTL is frozen at commit `73e1bdc` (the files under `rtl/` and `macros/`), on which both levels were built
and signed off in R12. The outline that the first placement at about 53% utilization gives, to be locked as
the `die_area_um2` goal, is:

| Outline | Size | Area | Utilization |
|---|---|---|---|
| Die (`flufftail`) | 240.192 x 167.4 um | 40,208 um2 (core 240.192 x 166.32 um, 39,949 um2) | strip 32.5%, die 44.7% placed (R12) |
| Lane (`fma_lane`) | 56.16 x 125.28 um | 7,036 um2 (core 6,781 um2) | 54.8% placed (R12) |

The strip stands below 53% because its height is set by its routing (specification, section 10.4). Coverage
runs in CI from the freeze.

## Targets and results

The figures below come from the runs named in the last column (records in `runs/`). Sign-off figures are
from the whole `signoff run signoff/fma_lane.toml` and `signoff run signoff/flufftail.toml` on the routed levels. Figures that touch the
fakeregfile macros rest on their typical-only views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained rate | at least 7.0 lane-FMAs per cycle | 7.111 (bench run workload), 3.556 with one pipe per lane | R12 |
| Testbench | every run passes | 8 of 8 runs at both levels, resets at their specified minimum lengths | R12 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (top 657 lines, 222 branches) | R12 |
| Mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 and 15 of 20, top 28 of 30 and 18 of 20 | R12 |
| Gate-level simulation | every run passes on the synthesized and final netlists | passes at both levels | R12 |
| Latency, acceptance to bank write | at most 14 cycles | 12 (specification, section 4.1) | design |
| Lane cells | estimate 22,000 | 17,179 after synthesis | R12 |
| Top cells | estimate 11,500 | 16,789 after synthesis, the scoreboard about 5,500 | R01, R12 |
| Lane setup and hold, func and shift | 0 or better at SS and FF | setup +64.1 ps (func, SS), hold +2.8 ps (FF) | R12 |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, 7 not applicable | R12 |
| Lane layout, DRC, LVS, equivalence | pass | pass (the kit has no antenna rules) | R12 |
| Lane IR drop | 0.8% (lane share of 2.4%) | 0.24% at 13.28 mW | R12 |
| Lane clock tree, lane alone | 300 ps and 40 ps budgets | 224 to 314 ps at SS, 90 ps of skew (over both budgets; the flat limits below hold) | R12 |
| Core clock insertion and skew, flat | 595 ps, 100 ps | 406.9 ps and 95.2 ps at SS, 262.4 ps and 52.1 ps at FF, on the final netlists (estimates: fakeregfile views) | R12 |
| Top routing | routed, no violation | 0 global route overflow, 0 router violations after the route and after the ECO's new route; sign-off finds no short, open, DRC marker or LVS error | R12 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable, nothing pending | R12 |
| Top setup and hold | 0 or better at SS and FF | sign-off setup +5.9 ps (func, SS), hold +17.3 ps (FF), both modes; flat timing setup +5.9 ps, hold +10.3 ps (SS) and +9.2 ps (FF), shift hold +33.1 and +12.0 ps, no slew or capacitance miss | R12 |
| Top IR drop | 1.6% | VDD 0.84%, VSS 1.25% at 62.71 mW | R12 |
| Utilization at first placement | 53% lane and strip | lane 54.8%; strip 32.5% and die 44.7% at placement (37.2% and 48.3% routed), the strip's 38.88 um height set by its routing | R12 |
| SLVT share | at most 25% of cells | lane 14.8% routed, whole block 15.7% of 101,075 cells routed | R12 |
| Flops behind clock gates | at least 92% | lane 100% (each pipe 100%), top's own flops 98.6%, whole block 99.7% of 11,953, routed | R12 |
| Scan chains | 20 chains, shifted through | 20 chains, 11,949 flops, pass on the routed netlists | R12 |
| Four-state reset simulation | no control output unknown | passes on the routed netlists of both levels | R12 |
| Bank enables | none without an access | none at 19 macros (16 lane banks, 2 queues, uniform) in 8 bench runs (RTL) | R12 |
| Idle and one-pipe power | 15% and 60% of full load | idle 6.5%, one pipe 60.0% (24.207 of 40.346 mW, 59.998%) of standard-cell power at TT on the final netlists (estimates: fakeregfile views) | R12 |

## Building

The flow needs the installed tools only: `signoff`, OpenROAD with the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and Python 3.11.
`signoff` is the project's sign-off command and must be on the path.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: model test, locked limits, design, bench, coverage and mutants at both levels, the lane through global placement with its floorplan and scan checks, and the early sign-off of both levels |
| `make finish-BLOCK` | synthesis, floorplan, placement with scan stitching, clock tree, global and detailed routing, and extraction under `build/BLOCK/` |
| `make gds-BLOCK`, `make views-BLOCK` | the GDS, and the hand-off views: GDS, LEF, Liberty for SS, TT and FF (one session each), netlist, SPEF, SDC by mode and the pin order |
| `make abstract-fma_lane` | the lane's LEF and timing models for the top, from `ABSTRACT_STAGE` (default `6_finish`) |
| `make check-BLOCK` | constraint, macro, supply, floorplan, scan chain and layer checks on a placed database |
| `make scan-shift-BLOCK` | shifts patterns through every chain of the final netlist |
| `signoff run signoff/fma_lane.toml`, then `signoff run signoff/flufftail.toml` | the whole sign-off of each level on its built databases (about 25 and 20 minutes); the top's `levels` check reads the lane's whole run under `build/signoff/` |
| `make gating-BLOCK`, `vt-BLOCK`, `utilization-BLOCK`, `reset-sim-BLOCK`, `bank-enables` | the project's own checks of gating coverage, SLVT share, utilization, the four-state reset simulation and bank enables |
| `make flat-timing`, `clock-insertion`, `power-ratios` | flat timing of both levels, clock insertion and skew to every sink, and the power ratios, on the final netlists |
| `make image-BLOCK` | a picture of a stage's database |
| `python3 tests/test_model.py` | the reference model's own test |
| `python3 scripts/review_cases.py` | each design review case against a copy of the RTL with the behaviour from before its fix |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes.

## Open items

- Margins are thin. The top's setup closes at +5.9 ps (func, SS) on the path from the head slot's warp select
  through the issue decision to `uniform_read_enable`, which extraction read at -37 ps before the ECO stage's
  setup repair, against +14 ps in the global route's estimate (R12). The lane's hold closes at +2.8 ps (FF),
  the one-pipe power ratio at 59.998% against 60%, and the flat clock skew at 95.2 ps against 100 ps (R12).
- The lane's clock tree alone spans 224 to 314 ps at SS, with 90 ps of skew, over the lane budgets of 300 ps
  and 40 ps that the specification's clock budget sets (R12); the flat insertion and skew limits hold.
- The lanes' timing models carry no slew limit on their input pins, so the top's SDC sets 320 ps on the whole
  design. Before that, broadcast nets reached the lane pins at up to 0.57 ns in R08, unseen by either
  level's sign-off. The lane's own constraints still assume a BUFx4 at each input.
- Figures that touch the fakeregfile macros rest on their typical-only timing views and are estimates: power,
  IR drop, the power ratios, and the slack and clock figures of paths through the macros.
- The lane's utilization after routing is 58.4%, above the 48 to 58% window, which the specification sets
  for the first placement (R12).
- The bank-enable check ran on the RTL bench only, not on the final netlists.
- The top's stages to global route ran with 4 threads, and detailed routing and the ECO with 10, and the lane
  with 10, while make's default is 6. The lane rebuilt with 10 threads on a new machine did not repeat R06's
  figures (setup +64.1 against +13.8 ps, hold +2.8 against +10.3 ps), so a clean rebuild does not repeat a
  run bit for bit (R12).
