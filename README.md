# Flufftail-FMA

Flufftail-FMA is the dual-issue FP32 lane block of a desktop GPU shader core, built in ASAP7 for 850 MHz
at the slow corner (SS, 0.63 V, 100 C). It takes pairs of decoded operations from the warp scheduler and
runs them on four lanes, each with two fused multiply-add pipes fed from four register banks. The block
is four hardened lane partitions (`fma_lane`, instances `u_lane0` to `u_lane3`) under a top level
(`flufftail`) that holds the operation queues, the issue stage, the uniform register file and the
register port. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

![Placed top level](runs/flufftail_place.png)

The design is **not signed off**. It is placed at both levels with setup met at SS, and has not yet been
through clock tree synthesis, routing or a whole sign-off run.

## Targets and results

The figures below come from the runs named in the last column (records in `runs/`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained rate | at least 7.0 lane-FMAs per cycle | 7.111 (bench run workload) | R05 |
| Testbench | every run passes | 8 of 8 runs at both levels | R05 |
| Mutants | 85% of 30, 70% of 20 in control | both levels pass both bars, survivors listed for better tests | R05 |
| Latency, acceptance to bank write | at most 14 cycles | 12 (specification, section 4.1) | design |
| Lane cells | estimate 22,000 | 17,183 after synthesis (4 reuse entries) | R01 |
| Top cells | estimate 11,500 | 16,907 after synthesis, the scoreboard about 5,500 | R01 |
| Placed setup slack, lane, func at SS | 0 or better, ideal clocks | 0 (worst +144.2 ps) | R04 |
| Placed setup slack, top, func at SS | 0 or better, ideal clocks | -0.6 ps on the issue decision, within the 5% (-59 ps) target for placement | R04 |
| Utilization at the floorplan | 53% lane and strip | lane 54.4%, strip 57.7%, die 49.2% (to be reset to 53% at RTL freeze) | R04 |
| SLVT share | at most 25% of cells | lane 18.2%, top 23.5% after synthesis | R01 |
| Flops behind clock gates | at least 92% | lane 99.9%, top 98.6%, counted on synthesized netlists during RTL design, not yet by a committed script | - |
| Core clock insertion and skew | 595 ps, 100 ps | not built yet | - |
| Idle and one-pipe power | 15% and 60% of full load | not measured yet | - |
| Static IR drop | 3% at 1.25 x full load | not measured yet | - |
| Timing in func and shift | closed at SS and FF after routing | not run yet | - |

## Building

The flow needs the installed tools only: `signoff`, OpenROAD with the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and Python 3.11.
`signoff` is the project's sign-off command and must be on the path.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: model test, locked limits, design and bench at both levels, the lane through global placement with its floorplan and scan checks, and the early sign-off of both levels |
| `make place-fma_lane`, `make place-flufftail` | synthesis, floorplan, global placement and placement under `build/BLOCK/` |
| `make abstract-fma_lane` | the lane's LEF and its SS, TT and FF timing models for the top |
| `make check-BLOCK` | constraint, macro, supply, floorplan and scan checks on the placed database |
| `make image-BLOCK` | a picture of the placed block |
| `python3 tests/test_model.py` | the reference model's own test |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes.

## Open items

- Clock trees, scan stitching, routing, GDS, hand-off views and the whole sign-off run are not built yet
  (`signoff/pending`).
- Coverage, gate-level simulation, power, IR drop, clock insertion and skew, and the project's
  scan-shift and four-state reset simulations have not been run.
- The top is 35% to 47% over its cell estimate, because the scoreboard alone takes about 5,500 cells.
- Figures that touch the fakeregfile macros rest on their typical-only timing views and are estimates.
