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
`signoff run signoff/fma_lane.toml` on it gives SIGNOFF PASS (run R06). The top level now routes: its strip
was made 38.88 um tall, because it carries all the top's horizontal routing, and its macros stand upright
with the queues at the east end, because turned to R90 their pins had no detailed route (R07). The top's
sign-off state is given in the table below and in `signoff/pending`. The RTL is not frozen.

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
| Core clock insertion and skew, flat | 595 ps, 100 ps | 383 ps and 90 ps at SS, 246 ps and 59 ps at FF, on the final netlists (estimates: fakeregfile views) | R07 |
| Top routing | routed, no violation | 0 router violations, 0 global route overflow with a 38.88 um strip; 3 shorts of VSS at the east edge found by sign-off | R07 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: open are crossings (1 item), routing and LVS (3 shorts), DRC, IR drop, slack, slew; every other check passes | R07 |
| Top setup and hold | 0 or better at SS and FF | setup +15.1 ps (func SS, flat), hold -6.6 ps at FF (8 endpoints from ld_reg[5]); shift setup -1.88 ns from the clk_reg chain's ports timed against clk | R07 |
| Top IR drop | 1.6% | VDD 2.35%, VSS 3.40% at 62.85 mW | R07 |
| Utilization at first placement | 53% lane and strip | lane 54.8% (R06); strip 31.0% and die 43.9% at the floorplan, the strip's 38.88 um height set by its routing | R07 |
| SLVT share | at most 25% of cells | lane 14.9% routed, whole block 15.9% routed | R06, R07 |
| Flops behind clock gates | at least 92% | lane 100% (each pipe 100%) routed, whole block 99.7% routed | R06, R07 |
| Scan chains | 20 chains, shifted through | 20 chains, 11,947 flops, pass on the routed netlists | R07 |
| Four-state reset simulation | no control output unknown | passes on the routed netlists of both levels | R06, R07 |
| Bank enables | none without an access | none in 8 bench runs (RTL) | R06 |
| Idle and one-pipe power | 15% and 60% of full load | idle 6.1%, one pipe 63.1% (fails) of 40.51 mW standard-cell power at TT on the final netlists | R07 |

## Building
## Building

The flow needs the installed tools only: `signoff`, OpenROAD with the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and Python 3.11.
`signoff` is the project's sign-off command and must be on the path.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: model test, locked limits, design, bench and mutants at both levels, the lane through global placement with its floorplan and scan checks, and the early sign-off of both levels |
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

- The top is routed, but its whole sign-off run fails (R07). Three top-level signal pins at the east edge
  (scan_in[4], scan_out[2], scan_en) are shorted to VSS on M4, where the strip's last M5 strap lies on the east edge and its via stacks touch
  the pins. That fails routing, LVS and DRC there, and
  64 M7 shapes are wider than the deck allows. Hold misses by up to 6.6 ps at FF on the ld_reg input and
  140 pins miss the slew limit after extraction, the worst the unbuffered rst_n net. These call for an ECO
  on the routed database, which has not been written.
- The constraints time scan_in[19] and scan_out[19], the ports of the clk_reg chain, against clk. Shift
  setup therefore misses by 1.88 ns and crossings finds one unqualified path. The fix is in the interface
  constraints.
- IR drop at the top is 2.35% (VDD) and 3.40% (VSS) against 1.6%, at the queues in the north-east corner.
- One busy pipe takes 63.1% of full-load standard-cell power on the final netlists (limit 60%), so the
  gating needs an RTL change (R07).
- RTL freeze is not declared, and the outline is not yet stated for locking, because the power ratio calls
  for an RTL change and the top's sign-off misses may still call for floorplan changes. The die is 240.192 x 167.4 um (40,208 um2).
- Figures that touch the fakeregfile macros rest on their typical-only timing views and are estimates.
- The lane's utilization after routing is 58.3%, above the 48 to 58% window, which the specification sets
  for the first placement.
- The top's stages to global route ran with 4 threads and detailed routing with 10, while make's default is
  6, so a clean rebuild does not repeat them bit for bit. The same holds for the lane (R06).
