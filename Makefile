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

.PHONY: FORCE kit scan-shift-fma_lane scan-shift-flufftail bank-enables bank-enables-final flat-timing clock-insertion lane-input-slew power-ratios power-breakdown \
        $(foreach check,gating vt utilization reset-sim,$(addprefix $(check)-,$(BLOCKS))) \
        $(foreach stage,$(STAGES) check image,$(addprefix $(stage)-,$(BLOCKS)))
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
	@$(PYTHON) scripts/stamp.py $@ flow/lib/cts.tcl flow/lib/mirror.tcl $(call session,$*) build/$*/3_place.odb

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

# Each level's clock, slew, setup and hold are repaired once more on its
# extracted routing (flow/lib/eco.tcl, with the level's flow/BLOCK/eco_setup.tcl)
define eco_rules
build/$(1)/stamps/eco: FORCE build/$(1)/5_2_route.odb
	@$$(PYTHON) scripts/stamp.py $$@ flow/lib/eco.tcl flow/lib/clock_balance.tcl flow/$(1)/eco_setup.tcl \
	    $$(call session,$(1)) build/$(1)/5_2_route.odb

build/$(1)/5_3_eco.odb: build/$(1)/stamps/eco
	$$(call run,eco,$(1),BLOCK=$(1) $$(call STAGE_TOOL,$(1),eco) flow/lib/eco.tcl)

build/$(1)/stamps/finish: FORCE build/$(1)/5_3_eco.odb
	@$$(PYTHON) scripts/stamp.py $$@ flow/lib/finish.tcl $$(call session,$(1)) build/$(1)/5_3_eco.odb
endef
$(foreach block,$(BLOCKS),$(eval $(call eco_rules,$(block))))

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
# The abstract is what the top reads of the lane: its LEF and functional
# timing models. Each model is written in an OpenROAD session of its own,
# because a session with several corners gives the fast model the slow delays
# and hides its hold misses.
#
# A model takes setup at the largest input slew that the level above delivers,
# the lane's lane_input_slew, and the block's at an ideal edge, since the chip
# drives every input with a BUFx4.
VIEW_CORNERS := SS TT FF
abstract_run  = BLOCK=$* STAGE=$(ABSTRACT_STAGE) $(call STAGE_TOOL,$*,abstract) flow/lib/abstract.tcl

build/%/stamps/abstract: FORCE build/%/$(ABSTRACT_STAGE).odb
	@$(PYTHON) scripts/stamp.py $@ flow/lib/abstract.tcl flow/lib/mode_sdc.tcl $(call session,$*) \
	    build/$*/$(ABSTRACT_STAGE).odb $(wildcard build/$*/$(ABSTRACT_STAGE).spef)

# The ready file holds the hash of what the level above reads, so that a
# change of the scripts alone that leaves the views as they were redoes
# nothing above.
build/%/abstract/ready: build/%/stamps/abstract
	rm -rf build/$*/abstract
	$(call run,abstract_SS,$*,CORNER=SS $(abstract_run))
	$(call run,abstract_FF,$*,CORNER=FF $(abstract_run))
	$(call run,abstract_TT,$*,CORNER=TT $(abstract_run))
	$(PYTHON) scripts/stamp.py $@ build/$*/abstract/$*.lef $(foreach corner,$(VIEW_CORNERS),build/$*/abstract/$*_$(corner).lib)

build/flufftail/stamps/abstract: build/fma_lane/abstract/ready

# Hand-off views of the finished block: GDS, LEF, netlist, timing models by
# corner in both modes, SPEF by corner, the SDC by mode and the pin order.
# ASAP7 has one set of extraction rules, so the three SPEF files are one
# extraction under each corner's name.
build/%/stamps/views: FORCE build/%/6_finish.gds build/%/abstract/ready
	@test "$(ABSTRACT_STAGE)" = 6_finish || { echo "views of $* need ABSTRACT_STAGE=6_finish"; exit 1; }
	@$(PYTHON) scripts/stamp.py $@ flow/lib/abstract.tcl flow/lib/mode_sdc.tcl flow/lib/views.tcl scripts/pin_order.py \
	    $(call session,$*) build/$*/6_finish.odb build/$*/6_finish.spef build/$*/6_finish.v \
	    build/$*/6_finish.gds build/$*/abstract

build/%/views/ready: build/%/stamps/views
	rm -rf build/$*/views && mkdir -p build/$*/views
	cp build/$*/6_finish.gds build/$*/views/$*.gds
	cp build/$*/6_finish.v build/$*/views/$*.v
	for corner in $(VIEW_CORNERS); do cp build/$*/6_finish.spef build/$*/views/$*_$$corner.spef; done
	cp build/$*/abstract/$*.lef $(foreach corner,$(VIEW_CORNERS),build/$*/abstract/$*_$(corner).lib) build/$*/views/
	$(call run,views_shift_SS,$*,CORNER=SS MODE=shift TARGET=build/$*/views $(abstract_run))
	$(call run,views_shift_FF,$*,CORNER=FF MODE=shift TARGET=build/$*/views $(abstract_run))
	$(call run,views_shift_TT,$*,CORNER=TT MODE=shift TARGET=build/$*/views $(abstract_run))
	$(call run,views_func,$*,BLOCK=$* STAGE=6_finish MODE=func TARGET=build/$*/views $(OPENROAD) flow/lib/views.tcl)
	$(call run,views_shift,$*,BLOCK=$* STAGE=6_finish MODE=shift TARGET=build/$*/views $(OPENROAD) flow/lib/views.tcl)
	$(PYTHON) scripts/pin_order.py build/$*/views/$*.pins build/$*/views/$*.lef --block $*
	cp $< $@

.PHONY: views views-check
views: build/fma_lane/views/ready build/flufftail/views/ready

# ----------------------------------------------------------------------------
# Hand-off views read back
# ----------------------------------------------------------------------------
# Each view is read by a fresh tool: the pin order against the LEF, the LEF by
# OpenROAD against the database, the GDS by KLayout against the DEF and LEF,
# the timing models by OpenSTA against the pin order, the SDC of each mode
# against the project's constraints, and the top timed on the lane's models
# against the flat top with the lane's netlist and SPEF views. Every check
# runs, and the target fails at the end if any failed.
CHECK_DIR       ?= build/views_check
CHECK_CORNERS   ?= SS FF
# The lane's models take the clock pin at an ideal edge and each check as one
# value, so at a pin that top registers drive or read they may read more
# slack than the flat top: up to 28 ps of hold at SS (R12).
MODEL_TOLERANCE ?= 30
lane_views       = TOP_NETLIST=build/flufftail/views/flufftail.v LANE_NETLIST=build/fma_lane/views/fma_lane.v \
                   TOP_SPEF=build/flufftail/views/flufftail_$$corner.spef LANE_SPEF=build/fma_lane/views/fma_lane_$$corner.spef

views-check: views
	rm -rf $(CHECK_DIR) && mkdir -p $(CHECK_DIR)
	failed=0; \
	for block in $(BLOCKS); do \
	    $(PYTHON) scripts/pin_order.py build/$$block/views/$$block.pins build/$$block/views/$$block.lef --block $$block \
	        > $(CHECK_DIR)/pin_order_$$block.log 2>&1 || failed=1; \
	    BLOCK=$$block STAGE=6_finish LEF=build/$$block/views/$$block.lef $(OPENROAD) flow/lib/lef_read_back.tcl \
	        > $(CHECK_DIR)/lef_$$block.log 2>&1 || failed=1; \
	    $(KLAYOUT) -zz -rd gds=build/$$block/views/$$block.gds -rd block=$$block -rd lef=build/$$block/views/$$block.lef \
	        -rd def_file=build/$$block/6_finish.def -rd tech=build/$$block/klayout.lyt \
	        -rd child_lef="$$(test $$block = flufftail && echo build/fma_lane/views/fma_lane.lef)" \
	        -r scripts/gds_read_back.py > $(CHECK_DIR)/gds_$$block.log 2>&1 || failed=1; \
	    BLOCK=$$block $(STA) flow/lib/liberty_read_back.tcl > $(CHECK_DIR)/liberty_$$block.log 2>&1 || failed=1; \
	    for mode in func shift; do \
	        BLOCK=$$block CORNER=SS MODE=$$mode $(OPENROAD) flow/lib/sdc_read_back.tcl \
	            > $(CHECK_DIR)/sdc_$${block}_$${mode}_project.log 2>&1 || failed=1; \
	        BLOCK=$$block CORNER=SS MODE=$$mode SDC=build/$$block/views/$${block}_$$mode.sdc \
	            $(OPENROAD) flow/lib/sdc_read_back.tcl > $(CHECK_DIR)/sdc_$${block}_$${mode}_views.log 2>&1 || failed=1; \
	        grep -q "^PORT" $(CHECK_DIR)/sdc_$${block}_$${mode}_views.log || failed=1; \
	        diff <(grep -E "^(FIGURE|PORT)" $(CHECK_DIR)/sdc_$${block}_$${mode}_project.log) \
	             <(grep -E "^(FIGURE|PORT)" $(CHECK_DIR)/sdc_$${block}_$${mode}_views.log) \
	            > $(CHECK_DIR)/sdc_$${block}_$${mode}.diff \
	            && echo "sdc read-back $$block $$mode: PASS" >> $(CHECK_DIR)/sdc_$${block}_$${mode}.diff \
	            || { echo "sdc read-back $$block $$mode: FAIL" >> $(CHECK_DIR)/sdc_$${block}_$${mode}.diff; failed=1; }; \
	    done; \
	done; \
	for corner in $(CHECK_CORNERS); do for mode in func shift; do \
	    $(lane_views) SESSION=flat CORNER=$$corner MODE=$$mode REPORT_DIR=$(CHECK_DIR) $(STA) flow/lib/lane_models.tcl \
	        > $(CHECK_DIR)/lane_flat_$${mode}_$$corner.log 2>&1 || failed=1; \
	    SESSION=model CORNER=$$corner MODE=$$mode REPORT_DIR=$(CHECK_DIR) $(STA) flow/lib/lane_models.tcl \
	        > $(CHECK_DIR)/lane_model_$${mode}_$$corner.log 2>&1 || failed=1; \
	    $(PYTHON) scripts/lane_models.py --tolerance $(MODEL_TOLERANCE) \
	        --flat $(CHECK_DIR)/lane_pins_flat_$${mode}_$$corner.tsv --model $(CHECK_DIR)/lane_pins_model_$${mode}_$$corner.tsv \
	        --flat-log $(CHECK_DIR)/lane_flat_$${mode}_$$corner.log --model-log $(CHECK_DIR)/lane_model_$${mode}_$$corner.log \
	        > $(CHECK_DIR)/lane_models_$${mode}_$$corner.log 2>&1 || failed=1; \
	done; done; \
	grep -h -E "(read-back|pin order|lane models) .*: (PASS|FAIL)" $(CHECK_DIR)/*.log $(CHECK_DIR)/*.diff; \
	exit $$failed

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

# About fifteen minutes, most of it the simulator build
bank-enables:
	$(PYTHON) scripts/bank_enables.py

# About twenty minutes on the final netlists, the lane's in each lane instance
bank-enables-final: build/flufftail/6_finish.v build/fma_lane/6_finish.v build/kit/lib/ready
	$(PYTHON) scripts/bank_enables.py --netlist build/flufftail/6_finish.v --lane-netlist build/fma_lane/6_finish.v \
	    --out build/checks/bank_final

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
	failed=0; for corner in SS FF; do \
	    VIEWS=$(FLAT_VIEWS) CORNER=$$corner $(STA) flow/lib/clock_insertion.tcl \
	        > build/timing_checks/clock_insertion_$$corner.log 2>&1 || { tail -20 build/timing_checks/clock_insertion_$$corner.log; failed=1; }; \
	    tail -1 build/timing_checks/clock_insertion_$$corner.log; done; exit $$failed

# The lane at the slew that the top guarantees at its pins, func mode
lane-input-slew: build/fma_lane/6_finish.odb build/fma_lane/6_finish.spef
	mkdir -p build/timing_checks
	failed=0; for corner in SS FF; do \
	    CORNER=$$corner $(OPENROAD) flow/lib/lane_input_slew.tcl > build/timing_checks/lane_input_slew_$$corner.log 2>&1 || failed=1; \
	    grep -E "^FIGURE|^lane input slew|rror" build/timing_checks/lane_input_slew_$$corner.log; done; exit $$failed

power-ratios: $(final_views)
	$(PYTHON) scripts/power_ratios.py --views $(FLAT_VIEWS)

# Where each bench run's power goes, from the dumps that power-ratios leaves
power-breakdown: $(final_views)
	VIEWS=$(FLAT_VIEWS) CORNER=TT $(STA) flow/lib/power_instances.tcl > build/timing_checks/power/instances.log 2>&1 \
	    || { tail -20 build/timing_checks/power/instances.log; exit 1; }
	grep "^power instances" build/timing_checks/power/instances.log
	$(PYTHON) scripts/power_breakdown.py --out build/timing_checks/power/breakdown.txt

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
$(addprefix eco-,$(BLOCKS)): eco-%: build/%/5_3_eco.odb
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
                vt-fma_lane vt-flufftail utilization-fma_lane utilization-flufftail bank-enables bank-enables-final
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
