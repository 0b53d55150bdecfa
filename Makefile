# ============================================================================
# Makefile    Flufftail-FMA implementation flow
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON      ?= python3
YOSYS       ?= yosys
THREADS     ?= 6
OPENROAD    ?= openroad -threads $(THREADS) -exit -no_init
DESIGNS     ?= designs
BLOCKS      := fma_lane flufftail
STAGES      := synth floorplan global place

# Database the lane's abstract is written from
ABSTRACT_STAGE ?= 3_place

.PHONY: FORCE kit abstract-fma_lane \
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
	$(call run,floorplan,$*,BLOCK=$* $(OPENROAD) flow/lib/floorplan.tcl)

build/%/stamps/global: FORCE build/%/2_floorplan.odb
	@$(PYTHON) scripts/stamp.py $@ flow/lib/global_place.tcl $(call session,$*) build/$*/2_floorplan.odb

build/%/3_1_global.odb: build/%/stamps/global
	$(call run,global,$*,BLOCK=$* $(OPENROAD) flow/lib/global_place.tcl)

build/%/stamps/place: FORCE build/%/3_1_global.odb
	@$(PYTHON) scripts/stamp.py $@ flow/lib/place.tcl flow/lib/report_mode.tcl $(call session,$*) build/$*/3_1_global.odb

build/%/3_place.odb: build/%/stamps/place
	$(call run,place,$*,BLOCK=$* $(OPENROAD) flow/lib/place.tcl)
	$(call run,place_shift,$*,BLOCK=$* STAGE=3_place MODE=shift $(OPENROAD) flow/lib/report_mode.tcl)

# The top reads the lane's abstract from its floorplan on
build/flufftail/stamps/floorplan: build/fma_lane/abstract/ready

# ----------------------------------------------------------------------------
# Lane abstract
# ----------------------------------------------------------------------------
# One OpenROAD session for each corner's timing model, because a session with
# several corners gives the fast model the slow clock-to-output.
abstract-fma_lane: build/fma_lane/abstract/ready

build/fma_lane/stamps/abstract: FORCE build/fma_lane/$(ABSTRACT_STAGE).odb
	@$(PYTHON) scripts/stamp.py $@ flow/lib/abstract.tcl $(call session,fma_lane) \
	    build/fma_lane/$(ABSTRACT_STAGE).odb

build/fma_lane/abstract/ready: build/fma_lane/stamps/abstract
	$(call run,abstract_SS,fma_lane,BLOCK=fma_lane STAGE=$(ABSTRACT_STAGE) CORNER=SS $(OPENROAD) flow/lib/abstract.tcl)
	$(call run,abstract_FF,fma_lane,BLOCK=fma_lane STAGE=$(ABSTRACT_STAGE) CORNER=FF $(OPENROAD) flow/lib/abstract.tcl)
	$(call run,abstract_TT,fma_lane,BLOCK=fma_lane STAGE=$(ABSTRACT_STAGE) CORNER=TT $(OPENROAD) flow/lib/abstract.tcl)
	cp $< $@

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
IMAGE_STAGE ?= 3_place
IMAGE_WIDTH ?= 1200

$(addprefix image-,$(BLOCKS)): image-%: build/%/$(IMAGE_STAGE).odb
	$(call run,image_$(IMAGE_STAGE),$*,BLOCK=$* STAGE=$(IMAGE_STAGE) WIDTH=$(IMAGE_WIDTH) $(OPENROAD) flow/lib/image.tcl)
	@echo "build/$*/$(IMAGE_STAGE).png"

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------
$(addprefix synth-,$(BLOCKS)): synth-%: build/%/1_synth.v
$(addprefix floorplan-,$(BLOCKS)): floorplan-%: build/%/2_floorplan.odb
$(addprefix global-,$(BLOCKS)): global-%: build/%/3_1_global.odb
$(addprefix place-,$(BLOCKS)): place-%: build/%/3_place.odb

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
