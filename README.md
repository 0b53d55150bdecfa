# Flufftail-FMA

Flufftail-FMA is the dual-issue FP32 lane block of a desktop GPU shader core, built in ASAP7 for 850 MHz
at the slow corner (SS, 0.63 V, 100 C). It takes pairs of decoded operations from the warp scheduler and
runs them on four lanes, each with two fused multiply-add pipes fed from four register banks. The block
is four hardened lane partitions (`fma_lane`, instances `u_lane0` to `u_lane3`) under a top level
(`flufftail`) that holds the operation queues, the issue stage, the uniform register file and the
register port. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

![Routed lane](runs/fma_lane_route.png)

![Routed top](runs/flufftail_route.png)

The design is **not signed off**. The lane partition is routed clean, and a whole
`signoff run signoff/fma_lane.toml` on it gives SIGNOFF PASS (run R06). The top level is routed clean as
well (R10): its strip is 38.88 um tall, because it carries all the top's horizontal routing, its macros stand
upright with the queues at the east end, and its slew and hold were repaired once more on the extracted
routing by the ECO stage. Its whole sign-off run passes every check but slew at five input buffers, which
the ECO's own hold buffers caused (0.403 ns against 0.32 ns, R10). One busy pipe per lane also takes more
than 60% of full-load power (R08, R10), so the RTL is not frozen. Open items are listed at the end and in
`signoff/pending`.

## Targets and results

The figures below come from the runs named in the last column (records in `runs/`). Lane sign-off figures
are from the whole `signoff run signoff/fma_lane.toml` on the routed lane. Figures that touch the
fakeregfile macros rest on their typical-only views and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained rate | at least 7.0 lane-FMAs per cycle | 7.111 (bench run workload) | R05 |
| Testbench | every run passes | 8 of 8 runs at both levels, resets at their specified minimum lengths | R06 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | R06 |
| Mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 and 15 of 20, top 28 of 30 and 17 of 20 | R06 |
| Gate-level simulation, lane | every run passes on the synthesized and final netlists | passes | R06 |
| Latency, acceptance to bank write | at most 14 cycles | 12 (specification, section 4.1) | design |
| Lane cells | estimate 22,000 | 17,183 after synthesis, 16,407 logic cells routed | R01, R06 |
| Top cells | estimate 11,500 | 16,737 after synthesis, the scoreboard about 5,500 | R01 |
| Lane setup and hold, func and shift | 0 or better at SS and FF | setup +13.8 ps (func, SS), hold +10.3 ps (FF) | R06 |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | R06 |
| Lane layout, DRC, LVS, equivalence | pass | pass (the kit has no antenna rules) | R06 |
| Lane IR drop | 0.8% (lane share of 2.4%) | 0.24% at 13.27 mW | R06 |
| Lane clock insertion and skew, lane alone | 300 ps and 40 ps budgets | 254 ps and 47 ps at SS | R06 |
| Core clock insertion and skew, flat | 595 ps, 100 ps | 387 ps and 93.0 ps at SS, 249 ps and 52.5 ps at FF, on the final netlists (estimates: fakeregfile views) | R10 |
| Top routing | routed, no violation | 0 global route overflow, 0 router violations after the route and after the ECO's new route; sign-off finds no short, DRC marker or LVS error | R10 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, slew at 5 input buffers (worst 0.403 ns) stands open in `signoff/pending` | R10 |
| Top setup and hold | 0 or better at SS and FF | sign-off setup +21.3 ps, hold +12.7 ps, both modes; flat timing setup +21.3 ps (func SS), hold +16.9 ps (SS) and +10.3 ps (FF), shift passes, 5 slew misses at the same input buffers | R10 |
| Top IR drop | 1.6% | VDD 0.84%, VSS 1.26% at 62.89 mW | R10 |
| Utilization at first placement | 53% lane and strip | lane 54.8% (R06); strip 32.2% and die 44.6% at placement (36.7% and 48.1% routed), the strip's 38.88 um height set by its routing | R06, R10 |
| SLVT share | at most 25% of cells | lane 14.9% routed, whole block 15.8% of 100,300 cells routed | R06, R10 |
| Flops behind clock gates | at least 92% | lane 100% (each pipe 100%) routed, top's own flops 98.7%, whole block 99.7% routed | R06, R10 |
| Scan chains | 20 chains, shifted through | 20 chains, 11,947 flops, pass on the routed netlists | R10 |
| Four-state reset simulation | no control output unknown | passes on the routed netlists of both levels | R06, R10 |
| Bank enables | none without an access | none in 8 bench runs (RTL) | R06 |
| Idle and one-pipe power | 15% and 60% of full load | idle 6.1%, one pipe 63.1% (fails) of 40.53 mW standard-cell power at TT on the final netlists; about 59.7% estimated with the top RTL changes of R11, not merged | R10, R11 |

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
| `make gating-BLOCK`, `vt-BLOCK`, `utilization-BLOCK`, `reset-sim-BLOCK`, `bank-enables` | the project's own checks of gating coverage, SLVT share, utilization, the four-state reset simulation and bank enables |
| `make flat-timing`, `clock-insertion`, `power-ratios` | flat timing of both levels, clock insertion and skew to every sink, and the power ratios, on the final netlists |
| `make image-BLOCK` | a picture of a stage's database |
| `python3 tests/test_model.py` | the reference model's own test |
| `python3 scripts/review_cases.py` | each design review case against a copy of the RTL with the behaviour from before its fix |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes.

## Open items

- Slew at five of the top's input buffers reads up to 0.403 ns in sign-off (limit 0.32 ns, R10). The ECO
  stage repairs input hold against the flat session's earlier clock reference, and its hold buffers went in
  at the ports of `ld_reg[1]`, `ld_warp[2]`, `ld_warp[3]` and `sched_op[14]`, where a BUFx2 now drives 116
  to 130 um of wire to the input buffers at the load control. `ld_reg[2]`'s own wire, with no hold buffer,
  reads 0.322 ns after the ECO's new route. A second slew repair after the hold repair was tried in the ECO
  stage: on the global routes it stopped (RSZ-0074), and on placement estimates it found no miss, so it was
  left out. The input buffers of these ports sit 130 um from their pins, next to their loads, which is the
  cause to remove at the next implementation of the top. A trial on the branch `top-r12` (R11's RTL, port
  buffers moved beside their pins after global placement) reached global route with no overflow and +20.0
  ps of hold, but -5.9 ps of setup from `scan_en`, whose buffer then drives the whole enable tree from the
  east pin.
- One busy pipe takes 63.1% of full-load standard-cell power on the final netlists (limit 60%, R08 and R10).
  Split by level on R08's netlists, the lanes take 59.8% of their own full load and the top 81.6%. Four RTL
  changes of the top (R11, branch `onepipe-power`, not merged) bring the estimate at the top's clock tree
  from 62.8% to 59.7%, which leaves little margin. The top must be implemented again with them.
- RTL freeze is not declared, and the outline is not yet stated for locking, because the power ratio still
  calls for an RTL change. The die is 240.192 x 167.4 um (40,208 um2) with lanes of 56.16 x 125.28 um.
- The lanes' timing models carry no slew limit on their input pins, so the top's SDC sets 320 ps on the whole
  design. Before that, broadcast nets reached the lane pins at up to 0.57 ns in R08, unseen by either
  level's sign-off. The lane's own constraints still assume a BUFx4 at each input.
- Figures that touch the fakeregfile macros rest on their typical-only timing views and are estimates.
- The lane's utilization after routing is 58.3%, above the 48 to 58% window, which the specification sets
  for the first placement.
- The top's stages to global route ran with 4 threads, and detailed routing and the ECO with 10, while make's
  default is 6, so a clean rebuild does not repeat them bit for bit. The same holds for the lane (R06).
