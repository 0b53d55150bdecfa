# ============================================================================
# Makefile    Flufftail-FMA implementation flow
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON      ?= python3
YOSYS       ?= yosys
THREADS     ?= 6
OPENROAD    ?= openroad -threads $(THREADS) -exit -no_init

# Build stages run at fixed thread counts, since a stage repeats exactly only
# at the count it ran with: the lane with 10, the top's stages to global route
# with 4 and its routing and ECO with 14.
LANE_THREADS  := 10
TOP_THREADS   := 4
ROUTE_THREADS := 14
stage_threads  = $(if $(filter fma_lane,$(1)),$(LANE_THREADS),$(if $(filter route eco,$(2)),$(ROUTE_THREADS),$(TOP_THREADS)))
STAGE_TOOL     = openroad -threads $(call stage_threads,$(1),$(2)) -exit -no_init
DESIGNS     ?= designs
BLOCKS      := fma_lane flufftail
STAGES      := synth floorplan global place cts groute route eco finish gds abstract views

# Database the lane's abstract is written from
ABSTRACT_STAGE ?= 6_finish

.PHONY: FORCE kit scan-shift-fma_lane scan-shift-flufftail bank-enables flat-timing clock-insertion lane-input-slew power-ratios \
        $(foreach check,gating vt utilization reset-sim,$(addprefix $(check)-,$(BLOCKS))) \
        $(foreach stage,$(filter-out eco,$(STAGES)) check image,$(addprefix $(stage)-,$(BLOCKS))) eco-flufftail
FORCE:

# Stage databases are kept, though pattern rules chain them
# A stage is redone when the hash of its inputs in build/BLOCK/stamps/STAGE changes.
.SECONDARY:

# Inputs of every OpenROAD stage
session = flow/lib/session.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl $(wildcard constraints/$(1)_*.sdc) \
          /opt/signoff/sdc.tcl $(if $(filter flufftail,$(1)),build/fma_lane/abstract)

# Runs a stage's tool into its log, and shows the log's end when it fails
run = mkdir -p build/$(2)/logs && ( $(3) ) > build/$(2)/logs/$(1).log 2>&1 \
      || { tail -30 build/$(2)/logs/$(1).log; echo "$(1) of $(2) failed: build/$(2)/logs/$(1).log"; exit 1; }

# A stage waits on a stamp (build/BLOCK/stamps/STAGE) that holds the hash of
# its inputs and is rewritten only when that hash changes, so a stage is redone
# for new content, never for a new date alone.

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
kit: build/kit/lib/ready

build/kit/stamps/lib: FORCE
	@$(PYTHON) scripts/stamp.py $@ scripts/prepare_kit.py FLOW_HOME=$(FLOW_HOME)

build/kit/lib/ready: build/kit/stamps/lib
	$(PYTHON) scripts/prepare_kit.py build/kit/lib
	cp $< $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
build/%/stamps/synth: FORCE build/kit/lib/ready
	@$(PYTHON) scripts/stamp.py $@ flow/lib/synth.tcl flow/lib/abc.script flow/lib/kit.tcl \
	    flow/$*/setup.tcl scripts/design_files.py build/kit/lib/ready $(DESIGNS)/$*.json \
	    $$($(PYTHON) scripts/design_files.py $(DESIGNS)/$*.json)

build/%/1_synth.v: build/%/stamps/synth
	$(call run,synth,$*,BLOCK=$* DESIGN=$(DESIGNS)/$*.json $(YOSYS) -c flow/lib/synth.tcl)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" build/$*/reports/synth_stat.txt | awk '{print "$*: " $$1 " cells after synthesis"}'
	$(PYTHON) scripts/vt_share.py $@ | tee build/$*/reports/synth_vt.txt

# ----------------------------------------------------------------------------
# Floorplan, global placement and placement
# ----------------------------------------------------------------------------
build/%/stamps/floorplan: FORCE build/%/1_synth.v
	@$(PYTHON) scripts/stamp.py $@ flow/lib/floorplan.tcl flow/lib/scan.tcl flow/$*/floorplan.tcl \
	    $(call session,$*) build/$*/1_synth.v

build/%/2_floorplan.odb: build/%/stamps/floorplan
	$(call run,floorplan,$*,BLOCK=$* $(call STAGE_TOOL,$*,floorplan) flow/lib/floorplan.tcl)

build/%/stamps/global: FORCE build/%/2_floorplan.odb
	@$(PYTHON) scripts/stamp.py $@ flow/lib/global_place.tcl flow/lib/scan.tcl $(call session,$*) build/$*/2_floorplan.odb

build/%/3_1_global.odb: build/%/stamps/global
	$(call run,global,$*,BLOCK=$* $(call STAGE_TOOL,$*,global) flow/lib/global_place.tcl)

build/%/stamps/place: FORCE build/%/3_1_global.odb
	@$(PYTHON) scripts/stamp.py $@ flow/lib/place.tcl flow/lib/report_mode.tcl $(call session,$*) build/$*/3_1_global.odb

build/%/3_place.odb: build/%/stamps/place
	$(call run,place,$*,BLOCK=$* $(call STAGE_TOOL,$*,place) flow/lib/place.tcl)
	$(call run,place_shift,$*,BLOCK=$* STAGE=3_place MODE=shift $(call STAGE_TOOL,$*,place) flow/lib/report_mode.tcl)

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------
build/%/stamps/cts: FORCE build/%/3_place.odb
	@$(PYTHON) scripts/stamp.py $@ flow/lib/cts.tcl $(call session,$*) build/$*/3_place.odb

build/%/4_cts.odb: build/%/stamps/cts
	$(call run,cts,$*,BLOCK=$* $(call STAGE_TOOL,$*,cts) flow/lib/cts.tcl)

build/%/stamps/groute: FORCE build/%/4_cts.odb
	@$(PYTHON) scripts/stamp.py $@ flow/lib/global_route.tcl $(call session,$*) build/$*/4_cts.odb

build/%/5_1_global_route.odb: build/%/stamps/groute
	$(call run,global_route,$*,BLOCK=$* $(call STAGE_TOOL,$*,groute) flow/lib/global_route.tcl)

build/%/stamps/route: FORCE build/%/5_1_global_route.odb
	@$(PYTHON) scripts/stamp.py $@ flow/lib/route.tcl $(call session,$*) build/$*/5_1_global_route.odb

build/%/5_2_route.odb: build/%/stamps/route
	$(call run,route,$*,BLOCK=$* $(call STAGE_TOOL,$*,route) flow/lib/route.tcl)

# The top's slew and hold are repaired once more on its extracted routing
build/flufftail/stamps/eco: FORCE build/flufftail/5_2_route.odb
	@$(PYTHON) scripts/stamp.py $@ flow/lib/eco.tcl $(call session,flufftail) build/flufftail/5_2_route.odb

build/flufftail/5_3_eco.odb: build/flufftail/stamps/eco
	$(call run,eco,flufftail,BLOCK=flufftail $(call STAGE_TOOL,flufftail,eco) flow/lib/eco.tcl)

build/flufftail/stamps/finish: FORCE build/flufftail/5_3_eco.odb
	@$(PYTHON) scripts/stamp.py $@ flow/lib/finish.tcl $(call session,flufftail) build/flufftail/5_3_eco.odb

build/%/stamps/finish: FORCE build/%/5_2_route.odb
	@$(PYTHON) scripts/stamp.py $@ flow/lib/finish.tcl $(call session,$*) build/$*/5_2_route.odb

build/%/6_finish.odb: build/%/stamps/finish
	$(call run,finish,$*,BLOCK=$* $(call STAGE_TOOL,$*,finish) flow/lib/finish.tcl)
	$(call run,finish_shift,$*,BLOCK=$* STAGE=6_finish MODE=shift $(call STAGE_TOOL,$*,finish) flow/lib/report_mode.tcl)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout reads the DEF with the LEFs named in a technology file written for
# each block; the banks have no layout of their own.
KLAYOUT    ?= klayout
CELL_GDS    = $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_[LRS]*_220121a.gds)
block_lefs  = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
              $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[LRS]*_1x_220121a.lef) \
              $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_*.lef \
              $(if $(filter flufftail,$(1)),build/fma_lane/abstract/fma_lane.lef)

build/%/6_finish.gds: build/%/6_finish.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output build/$*/klayout.lyt --reference-dir build/$* --lef-files $(call block_lefs,$*)
	$(call run,gds,$*,GDS_ALLOW_EMPTY='fakeregfile_.*' $(KLAYOUT) -zz -rd design_name=$* \
	    -rd in_def=build/$*/6_finish.def -rd in_files="$(CELL_GDS) $(if $(filter flufftail,$*),build/fma_lane/6_finish.gds)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=build/$*/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py)

build/flufftail/6_finish.gds: build/fma_lane/6_finish.gds

# The top reads the lane's abstract from its floorplan on
build/flufftail/stamps/floorplan: build/fma_lane/abstract/ready

# ----------------------------------------------------------------------------
# Abstracts and hand-off views
# ----------------------------------------------------------------------------
# One OpenROAD session for each corner's timing model, because a session with
# several corners gives the fast model the slow clock-to-output.
build/%/stamps/abstract: FORCE build/%/$(ABSTRACT_STAGE).odb
	@$(PYTHON) scripts/stamp.py $@ flow/lib/abstract.tcl $(call session,$*) \
	    build/$*/$(ABSTRACT_STAGE).odb $(wildcard build/$*/$(ABSTRACT_STAGE).spef)

build/%/abstract/ready: build/%/stamps/abstract
	$(call run,abstract_SS,$*,BLOCK=$* STAGE=$(ABSTRACT_STAGE) CORNER=SS $(call STAGE_TOOL,$*,abstract) flow/lib/abstract.tcl)
	$(call run,abstract_FF,$*,BLOCK=$* STAGE=$(ABSTRACT_STAGE) CORNER=FF $(call STAGE_TOOL,$*,abstract) flow/lib/abstract.tcl)
	$(call run,abstract_TT,$*,BLOCK=$* STAGE=$(ABSTRACT_STAGE) CORNER=TT $(call STAGE_TOOL,$*,abstract) flow/lib/abstract.tcl)
	cp $< $@

# GDS, LEF, Liberty by corner, netlist, SPEF, the constraints by mode and the
# pin order, for the level above
build/%/views/ready: build/%/6_finish.gds build/%/abstract/ready
	rm -rf build/$*/views && mkdir -p build/$*/views
	cp build/$*/6_finish.gds build/$*/views/$*.gds
	cp build/$*/6_finish.v build/$*/views/$*.v
	cp build/$*/6_finish.spef build/$*/views/$*.spef
	cp build/$*/abstract/$*.lef build/$*/abstract/$*_*.lib build/$*/abstract/$*.pins build/$*/views/
	for mode in func shift; do \
	    cat constraints/$*_$$mode.sdc constraints/$*_interface.sdc > build/$*/views/$*_$$mode.sdc; done
	touch $@

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# Shifts a pattern through every chain of the final netlist; the top runs with
# the lane's netlist in each lane instance.
SCAN_STAGE ?= 6_finish

scan-shift-fma_lane: build/fma_lane/$(SCAN_STAGE).odb build/kit/lib/ready
	$(PYTHON) scripts/scan_shift.py --block fma_lane --netlist $< \
	    --chains build/fma_lane/reports/scan_chains.txt --work build/fma_lane/scan_shift

scan-shift-flufftail: build/flufftail/$(SCAN_STAGE).odb build/fma_lane/$(SCAN_STAGE).odb build/kit/lib/ready
	$(PYTHON) scripts/scan_shift.py --block flufftail --netlist $< \
	    --chains build/flufftail/reports/scan_chains.txt \
	    --lane-netlist build/fma_lane/$(SCAN_STAGE).odb --lane-chains build/fma_lane/reports/scan_chains.txt \
	    --work build/flufftail/scan_shift

# ----------------------------------------------------------------------------
# Own checks: gating, threshold mix, utilization, reset and bank enables
# ----------------------------------------------------------------------------
# The netlist checks take the final netlists; NETLIST_STAGE=1_synth runs them
# on synthesis.
NETLIST_STAGE ?= 6_finish
UTIL_STAGE    ?= 3_place

gating-fma_lane: build/fma_lane/$(NETLIST_STAGE).v
	$(PYTHON) scripts/gating_coverage.py $<

gating-flufftail: build/flufftail/$(NETLIST_STAGE).v build/fma_lane/$(NETLIST_STAGE).v
	$(PYTHON) scripts/gating_coverage.py $^

vt-fma_lane: build/fma_lane/$(NETLIST_STAGE).v
	$(PYTHON) scripts/vt_share.py $^

vt-flufftail: build/flufftail/$(NETLIST_STAGE).v build/fma_lane/$(NETLIST_STAGE).v
	$(PYTHON) scripts/vt_share.py $^

utilization-fma_lane: build/fma_lane/$(UTIL_STAGE).odb
	BLOCK=fma_lane STAGE=$(UTIL_STAGE) $(OPENROAD) flow/lib/utilization.tcl

utilization-flufftail: build/flufftail/$(UTIL_STAGE).odb build/fma_lane/$(UTIL_STAGE).odb
	BLOCK=flufftail STAGE=$(UTIL_STAGE) $(OPENROAD) flow/lib/utilization.tcl

reset-sim-fma_lane: build/fma_lane/$(NETLIST_STAGE).v
	$(PYTHON) scripts/reset_simulation.py fma_lane $<

reset-sim-flufftail: build/flufftail/$(NETLIST_STAGE).v build/fma_lane/$(NETLIST_STAGE).v
	$(PYTHON) scripts/reset_simulation.py flufftail $^

# Takes about ten minutes, most of it the simulator build
bank-enables:
	$(PYTHON) scripts/bank_enables.py

# ----------------------------------------------------------------------------
# Flat timing, clock insertion and power ratios
# ----------------------------------------------------------------------------
# Both levels' final netlists and SPEF in one sta session, one corner each
FLAT_VIEWS  ?= final
STA         ?= sta -threads $(THREADS) -no_init -exit
final_views  = build/flufftail/6_finish.v build/fma_lane/6_finish.v build/flufftail/6_finish.spef build/fma_lane/6_finish.spef

# Every session runs, and the target fails at the end if any of them failed
flat-timing: $(final_views)
	mkdir -p build/timing_checks
	failed=0; for mode in func shift; do for corner in SS FF; do \
	    VIEWS=$(FLAT_VIEWS) MODE=$$mode CORNER=$$corner $(STA) flow/lib/flat_timing.tcl \
	        > build/timing_checks/flat_$${mode}_$$corner.log 2>&1 || { grep FAIL build/timing_checks/flat_$${mode}_$$corner.log; failed=1; }; \
	    tail -1 build/timing_checks/flat_$${mode}_$$corner.log; done; done; exit $$failed

clock-insertion: $(final_views)
	mkdir -p build/timing_checks
	for corner in SS FF; do \
	    VIEWS=$(FLAT_VIEWS) CORNER=$$corner $(STA) flow/lib/clock_insertion.tcl \
	        > build/timing_checks/clock_insertion_$$corner.log 2>&1 || { tail -20 build/timing_checks/clock_insertion_$$corner.log; exit 1; }; \
	    tail -1 build/timing_checks/clock_insertion_$$corner.log; done

# The lane at the slew that the top guarantees at its pins, func mode
lane-input-slew: build/fma_lane/6_finish.odb build/fma_lane/6_finish.spef
	mkdir -p build/timing_checks
	failed=0; for corner in SS FF; do \
	    CORNER=$$corner $(OPENROAD) flow/lib/lane_input_slew.tcl > build/timing_checks/lane_input_slew_$$corner.log 2>&1 || failed=1; \
	    grep -E "^FIGURE|^lane input slew|rror" build/timing_checks/lane_input_slew_$$corner.log; done; exit $$failed

power-ratios: $(final_views)
	$(PYTHON) scripts/power_ratios.py --views $(FLAT_VIEWS)

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
IMAGE_STAGE ?= 3_place
IMAGE_WIDTH ?= 1200
# Layers left out of the picture, such as the top's M8 and M9 supply mesh
IMAGE_HIDE  ?=

$(addprefix image-,$(BLOCKS)): image-%: build/%/$(IMAGE_STAGE).odb
	$(call run,image_$(IMAGE_STAGE),$*,BLOCK=$* STAGE=$(IMAGE_STAGE) WIDTH=$(IMAGE_WIDTH) HIDE=$(IMAGE_HIDE) $(OPENROAD) flow/lib/image.tcl)
	@echo "build/$*/$(IMAGE_STAGE).png"

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------
$(addprefix synth-,$(BLOCKS)): synth-%: build/%/1_synth.v
$(addprefix floorplan-,$(BLOCKS)): floorplan-%: build/%/2_floorplan.odb
$(addprefix global-,$(BLOCKS)): global-%: build/%/3_1_global.odb
$(addprefix place-,$(BLOCKS)): place-%: build/%/3_place.odb
$(addprefix cts-,$(BLOCKS)): cts-%: build/%/4_cts.odb
$(addprefix groute-,$(BLOCKS)): groute-%: build/%/5_1_global_route.odb
$(addprefix route-,$(BLOCKS)): route-%: build/%/5_2_route.odb
eco-flufftail: build/flufftail/5_3_eco.odb
$(addprefix finish-,$(BLOCKS)): finish-%: build/%/6_finish.odb
$(addprefix gds-,$(BLOCKS)): gds-%: build/%/6_finish.gds
$(addprefix abstract-,$(BLOCKS)): abstract-%: build/%/abstract/ready
$(addprefix views-,$(BLOCKS)): views-%: build/%/views/ready

# ----------------------------------------------------------------------------
# Checks: constraints, macros and supplies, then floorplan and scan targets
# ----------------------------------------------------------------------------
# CI runs the lane through global placement and both checks there:
#   make check-fma_lane CHECK_STAGE=3_1_global
CHECK_STAGE ?= 3_place

$(addprefix check-,$(BLOCKS)): check-%: build/%/$(CHECK_STAGE).odb
	$(call run,check_flow_$(CHECK_STAGE),$*,BLOCK=$* STAGE=$(CHECK_STAGE) $(OPENROAD) flow/lib/check_flow.tcl)
	@grep -E "^(PASS|FAIL|INFO)|passed" build/$*/logs/check_flow_$(CHECK_STAGE).log
	$(call run,check_floorplan_$(CHECK_STAGE),$*,BLOCK=$* STAGE=$(CHECK_STAGE) $(OPENROAD) flow/lib/check_floorplan.tcl)
	@grep -E "^(PASS|FAIL|INFO)|passed" build/$*/logs/check_floorplan_$(CHECK_STAGE).log

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
# Both levels to GDS, the ECO stage included, the whole sign-off of the lane
# and then of the top, and every own check. Each check writes its result to
# build/signoff/status and lets the others run; the target fails at the end
# with the list of misses. With -j, the lane's sign-off runs while the top is
# built. The top's levels check reads the lane's run in build/signoff/fma_lane.
SIGNOFF_JOBS := 8
OWN_CHECKS   := scan-shift-fma_lane scan-shift-flufftail reset-sim-fma_lane reset-sim-flufftail \
                flat-timing clock-insertion lane-input-slew power-ratios gating-fma_lane gating-flufftail \
                vt-fma_lane vt-flufftail utilization-fma_lane utilization-flufftail bank-enables
status_dir   := build/signoff/status

.PHONY: signoff $(addprefix signoff-level-,$(BLOCKS)) $(addprefix own-check-,$(OWN_CHECKS))

$(addprefix signoff-level-,$(BLOCKS)): signoff-level-%: gds-%
	@mkdir -p $(status_dir)
	@signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out build/signoff/$* > build/signoff/$*.log 2>&1; \
	grep -E "^(PASS|FAIL|OPEN|ERROR|SIGNOFF)" build/signoff/$*.log; \
	if grep -q "^SIGNOFF PASS" build/signoff/$*.log; then echo PASS; else echo FAIL; fi > $(status_dir)/signoff-$*

signoff-level-flufftail: signoff-level-fma_lane

$(addprefix own-check-,$(OWN_CHECKS)): own-check-%: gds-fma_lane gds-flufftail
	@mkdir -p $(status_dir)
	@if $(MAKE) --no-print-directory $* > build/signoff/$*.log 2>&1; then echo PASS; else echo FAIL; fi \
	    | tee $(status_dir)/$* | sed "s/$$/ $*/"

signoff: $(addprefix signoff-level-,$(BLOCKS)) $(addprefix own-check-,$(OWN_CHECKS))
	@failed=; for name in $(addprefix signoff-,$(BLOCKS)) $(OWN_CHECKS); do \
	    [ "$$(cat $(status_dir)/$$name 2>/dev/null)" = PASS ] || failed="$$failed $$name"; done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed (logs in build/signoff)"; exit 1; fi; \
	echo "make signoff passed: SIGNOFF PASS at both levels, every own check passed"
