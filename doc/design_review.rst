============================
Flufftail-FMA Design Review
============================

1. Findings
===========

The plan was reviewed against the requirements before design work, each case worked through step by step.
A second reading added cases S1 to S3. The findings are listed in the following table. Severity is fatal when
a requirement could not be met as planned, serious when a test, target or sign-off would fail, and minor
otherwise. Every bench case named below passes on the design as it stands. Where the fix is in the RTL,
``scripts/review_cases.py`` applies a patch from ``tests/review`` that restores the behaviour from before
the fix to a copy of the RTL, and the case fails on that copy. It ran all 14 such cases: each failed on its
patch and passed on the design. R4's fix has no small patch that restores the hazard, and R1, R10, R11, R12
and R13 have no RTL fix or no bench case, so those were not run against a pre-fix copy.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A balanced tree clocks top registers at about 250 ps and lane flops at about 550 ps, so skew is 300 ps and every top-to-lane path misses hold
     - fatal
     - Top registers and macros hang on a branch delayed to the lane latency taken from the lane's timing model
     - Insertion and skew script at SS and FF, flat hold timing across the hierarchy. A clock-tree fix, so no pre-fix bench run
   * - R2
     - A reader of r5 samples word {0,0} of bank 2 on the edge that the producer of r4 writes it, and W holds only r4
     - serious
     - A read is never sampled on an edge that writes its word, and the read moves to a later collection cycle
     - Bench run hazards, case r2_same_word_read, with the bank model corrupting such reads. Fails on the pre-fix patch
   * - R3
     - Pair {FFMA r10 = r1*r2+r3, LDW r1} with r1's return already buffered: the load lands before slot 0 reads r1
     - serious
     - Slot 1 may not write a register that slot 0 reads, and a load is written no earlier than its LDW's slot T+8
     - Bench run hazards, case r3_ldw_in_slot1, return before and after the LDW, slot 0 reading r1 up to its third collection cycle. Fails on the pre-fix patch
   * - R4
     - FFMA r5, then LDW r5 six cycles later whose buffered load is written before the FFMA's result overwrites it
     - serious
     - LDW owns write slot T+8, after every older write and read
     - Bench run hazards, case r4_load_after_fma. Not run on a pre-fix patch, because a load write is decided three edges ahead and cannot land before the older result's write at T+8 in this pipeline
   * - R5
     - A reuse entry filled from uniform U3 hits a later read of r3. U67 aliases it, and a port write never invalidates it
     - serious
     - Reuse marks on uniform operands are ignored
     - Bench run hazards, case r5_uniform_reuse_alias. Fails on the pre-fix patch
   * - R6
     - A register-port uniform access and a pair's uniform read meet on the single read port, or a write meets a read of its word
     - serious
     - Register-port accesses take the uniform read port for one cycle through the issue stage, and the pair's read moves
     - Bench run hazards, case r6_port_under_uniform_traffic, and bench run regport, case r6_port_under_workload. Both fail on the pre-fix patch
   * - R7
     - A load return arrives while the lane clock gate is closed and is lost
     - serious
     - Load entries sit ahead of the block gate on gates enabled by the lane's ld_valid input
     - Bench run loads, cases r7_return_into_idle_block and r7_return_behind_starved_store, which fail on the pre-fix patch, and bench run resets, case after_resets
   * - R8
     - A synchronous reset never reaches gated flops, so stale queue entries issue after reset and pending bits stay
     - serious
     - The reset opens every gate of a group with a reset, and the lane enable is held at 1 in reset and for one cycle after it, so that each lane's reset register takes the release
     - Bench run resets, cases core_reset_mid_traffic and both_resets_mid_traffic at the minimum length, and bench run first_pair, whose four cases send the first pair after a core reset with no load return; each fails on its pre-fix patch. The four-state reset simulation on the final netlists
   * - R9
     - Store credits pulsed around reset release are dropped, and the first STW never issues
     - serious
     - Both credit counters restart full, so no credit is owed at reset
     - Bench run resets, case after_resets, with a pair and a load return at the fourth edge after release and a store right behind them. Fails on the pre-fix patch
   * - R10
     - A kernel that reloads its operands by LDW tops out near 6.2 lane-FMAs per cycle
     - serious
     - The sustained workload is an arithmetic loop on preloaded registers with uniform coefficients (specification, section 9)
     - Bench run workload, FIGURE fma_per_cycle, goal bench_fma_per_cycle. A workload definition, so no pre-fix run
   * - R11
     - With stage gating only, one busy pipe per lane takes 66 to 70% of full-load power
     - serious
     - Every register group with a load enable has its own gate, and the top gates slot 1 when it is empty
     - Power-ratio script on idle, one-pipe and full-load runs (not yet run). A power figure that no bench case sees, so no pre-fix run
   * - R12
     - The uniform macro at R0 sets a 32 um strip, and the die comes to 41.9% utilization
     - serious
     - A defined utilization figure per region, 5 um channels and a strip no taller than its routing needs. The strip was planned at about 16 um with the macros at R90. It is 38.88 um with the macros upright, because the strip carries all horizontal top routing and the macros' pins had no detailed route at R90, so the die is at 43.9% at the floorplan (specification, section 10.4)
     - Floorplan check script in CI for the lane and by make for the top, and the outline stated at RTL freeze for the die_area_um2 goal. A floorplan fix, so no pre-fix run
   * - R13
     - The kit's Liberty charges 1.345 pJ per macro clock edge and sign-off adds 1.0 mW again
     - minor
     - Run-time Liberty copies without macro internal power, and 1.0 mW added for each instance
     - Power report, 1.0 mW for each of 19 macros (not yet run). A flow fix, so no pre-fix run
   * - R14
     - Four loads behind a run of writebacks, written from the head only, take 10 cycles for the last
     - minor
     - Any waiting entry may write when its bank is free, and the bound grows by one per earlier load waiting on the same bank
     - Bench run loads, case r14_late_load_bound, from ld_credit timing, with a late load to a free bank written while an older one waits. Fails on the pre-fix patch
   * - S1
     - An FFMA with lane_mask 0001 writes r4. A consumer 6 or 7 cycles later takes R or W in all lanes, so lanes 1 to 3 see a value that they never wrote
     - serious
     - A result with a partial lane mask is never bypassed, and its destination stays pending until the bank write (T+8)
     - Bench run hazards, case extra1_partial_mask_bypass. Fails on the pre-fix patch
   * - S2
     - FFMA r4 = r4*r5+r6 with a reuse mark on a enters the old r4 into the cache after its own invalidation, and a later reader hits the stale value
     - serious
     - No reuse entry is made for a register that either operation of the pair writes
     - Bench run hazards, case extra2_own_destination_reuse. Fails on the pre-fix patch
   * - S3
     - A core reset of about six cycles drops the acknowledge. The core repeats the read, and its second acknowledge is taken as the next request's
     - serious
     - A core reset keeps an acknowledge already given until the request falls, and makes again only an access not yet acknowledged. A first fix that lengthened the minimum reset still failed at that length, because the port registers the request once more on clk_reg before its synchronizer
     - Bench run resets, case extra3_core_reset_during_read, rst_n of 8 clk periods in each third of each clk cycle of a read. Fails on the pre-fix patch

2. Closure changes
==================

The outline at RTL freeze, the clock budget split and the lane input slew of the specification (sections
10.5, 11.1 and 11.2) were reviewed in the same way, against the requirements and the specification only. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The die is 40,208 um2 against the outline goal of 36,700 um2. Two of the three attempts of run R13 share one outline and differ only in hold buffers, and none removes the 940 nets that cross the strip
     - fatal
     - None in this release. A fourth attempt fenced the issue stage and queues into a region beside the queues, and its placement could not be legalized. The goal stays open in the pending list with its figure and cause, and the README says that the top is not signed off at the frozen outline
     - Run R13 (four attempts) and the goals check of every whole top sign-off run
   * - C2
     - The top holds a lane pin to the kit's 320 ps, so any wire inside the lane from the pin to its first load takes that load over the limit, and neither level checks it
     - serious
     - The top holds every pin to 280 ps, the lane's flow takes 280 ps at its data inputs, and the lane's port buffers stand beside their pins. On R12's lane, 320 ps at the pins gave 282 slew misses, up to 393 ps at a buffer 40 um inside
     - make lane-input-slew, which fails on any slew miss inside the lane, in make signoff (run R14)
   * - C3
     - The lane's flow takes the large input slew at FF as well, where it slows the first cell and hides hold misses at the lane inputs
     - serious
     - The large slew is taken for setup only, and the BUFx4's edge for hold, in the flow and in the lane input slew check. On R12's lane, hold at FF read +12.0 ps with the large slew on both, and +2.8 ps with the split, as sign-off reads it
     - make lane-input-slew at SS and FF, and the lane's sign-off (run R14)
   * - C4
     - The lane stands at 54.8% at its first placement, not 53%, and the die goal is derived from that lane
     - minor
     - None. The lane's goal of at most 7,270 um2 is the locked one, and the lane at 53% would be 7,275 um2, so the frozen lane meets the rule within the lock's rounding
     - The lane's goals check (7,036 um2) and its floorplan check in CI
   * - C5
     - The budget term for the top branch against the lanes' mean arrival leaves the spread of the top's own registers unbounded
     - minor
     - The term is read for every top register, each within 30 ps of the lanes' mean arrival. The limit that holds is the flat clock check's skew over every sink, 95.2 ps in R12, and the split into terms is not measured separately
     - make clock-insertion at SS and FF (runs R12 and R14)
