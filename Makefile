# hessonite-deser build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := build/flow
THREADS := 8
OPENROAD := openroad -no_init -exit -threads $(THREADS)

ENGINE := $(BUILD)/deser_engine
TOP := $(BUILD)/hessonite_deser
ENGINE_VIEWS := $(ENGINE)/deser_engine.lef $(foreach role,slow typical fast,$(ENGINE)/deser_engine_$(role).lib)

# Cells the resizer and synthesis leave alone. The platform sets this list
# itself, so it goes on make's command line: DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# OpenROAD-flow-scripts for synthesis, with its output under build/
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs \
  NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(shell command -v openroad) \
  YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS="$(DONT_USE)"

RTL := $(wildcard rtl/*/*.sv)
STAGE_TCL := flow/common/open.tcl flow/common/floorplan_util.tcl

.PHONY: all flow engine top
all: flow
flow: engine top
engine: $(ENGINE)/5_place.odb
top: $(TOP)/5_place.odb

# Synthesis, one level at a time
$(BUILD)/%/1_synth.odb: designs/%.json flow/%/config.mk constraints/%.func.sdc $(RTL)
	mkdir -p $(BUILD)/$*/logs
	$(call orfs,$*) clean_synth
	$(call orfs,$*) synth 2>&1 | tee $(BUILD)/$*/logs/1_synth.log
	cp $(BUILD)/$*/orfs/results/asap7/$*/base/1_2_yosys.v $(BUILD)/$*/1_synth.v
	cp $(BUILD)/$*/orfs/results/asap7/$*/base/1_synth.odb $@
	cp $(BUILD)/$*/orfs/reports/asap7/$*/base/synth_stat.txt $(BUILD)/$*/synth_stat.txt
	grep -E "Chip area|cells$$" $(BUILD)/$*/synth_stat.txt | tail -3

# The top reads the engine as a black box from its abstract
$(TOP)/1_synth.odb: $(ENGINE_VIEWS)

# Floorplan and power grid, each level its own
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.odb flow/%/floorplan.tcl $(STAGE_TCL)
	LEVEL=$* $(OPENROAD) flow/$*/floorplan.tcl 2>&1 | tee $(BUILD)/$*/logs/2_floorplan.log

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_floorplan.odb flow/%/pdn.tcl $(STAGE_TCL)
	LEVEL=$* $(OPENROAD) flow/$*/pdn.tcl 2>&1 | tee $(BUILD)/$*/logs/3_pdn.log

# Scan flip-flop swap and placement, common to both levels
$(BUILD)/%/4_scan.odb: $(BUILD)/%/3_pdn.odb flow/common/scan.tcl $(STAGE_TCL)
	LEVEL=$* $(OPENROAD) flow/common/scan.tcl 2>&1 | tee $(BUILD)/$*/logs/4_scan.log

$(BUILD)/%/5_1_global.odb: $(BUILD)/%/4_scan.odb flow/common/global_place.tcl constraints/%.func.sdc $(STAGE_TCL)
	LEVEL=$* PLACE_DENSITY=$(PLACE_DENSITY_$*) $(OPENROAD) flow/common/global_place.tcl 2>&1 | tee $(BUILD)/$*/logs/5_1_global.log

$(BUILD)/%/5_place.odb: $(BUILD)/%/5_1_global.odb flow/common/place.tcl $(STAGE_TCL)
	LEVEL=$* $(OPENROAD) flow/common/place.tcl 2>&1 | tee $(BUILD)/$*/logs/5_place.log

PLACE_DENSITY_deser_engine := 0.60
PLACE_DENSITY_hessonite_deser := 0.55

# Engine abstract for the top; CI takes it from global placement
ABSTRACT_SOURCE ?= 5_place
$(ENGINE_VIEWS) &: $(ENGINE)/$(ABSTRACT_SOURCE).odb flow/deser_engine/abstract.tcl
	for corner in SS TT FF; do \
	  CORNER=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) flow/deser_engine/abstract.tcl 2>&1 | tee $(ENGINE)/logs/abstract_$$corner.log; \
	done

# Stage targets
LEVEL_NAMES := engine top
engine_LEVEL := deser_engine
top_LEVEL := hessonite_deser
STAGES := 1_synth:synth 2_floorplan:floorplan 3_pdn:pdn 4_scan:scan 5_1_global:global 5_place:place
define stage_target
.PHONY: $(1)-$(word 2,$(subst :, ,$(2)))
$(1)-$(word 2,$(subst :, ,$(2))): $(BUILD)/$($(1)_LEVEL)/$(word 1,$(subst :, ,$(2))).odb
endef
$(foreach level,$(LEVEL_NAMES),$(foreach stage,$(STAGES),$(eval $(call stage_target,$(level),$(stage)))))

.PHONY: engine-abstract
engine-abstract: $(ENGINE_VIEWS)

# Global routing of a placed level, to judge its congestion; nothing saved
.PHONY: engine-congestion top-congestion
engine-congestion: $(ENGINE)/5_place.odb
	LEVEL=deser_engine $(OPENROAD) flow/common/congestion.tcl 2>&1 | tee $(ENGINE)/logs/congestion.log
top-congestion: $(TOP)/5_place.odb
	LEVEL=hessonite_deser $(OPENROAD) flow/common/congestion.tcl 2>&1 | tee $(TOP)/logs/congestion.log

# Pictures of the placed levels
.PHONY: pictures
pictures: runs/deser_engine_placed.png runs/hessonite_deser_placed.png
runs/%_placed.png: $(BUILD)/%/5_place.odb flow/common/picture.tcl scripts/shrink_picture.py
	LEVEL=$* PICTURE=$(BUILD)/$*/placed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/picture.tcl
	scripts/shrink_picture.py $(BUILD)/$*/placed.png $@ 700

# Floorplan and scan targets of the placed levels
.PHONY: check-floorplan
check-floorplan: $(ENGINE)/5_place.odb $(TOP)/5_place.odb
	LEVEL=deser_engine DATABASE=$(ENGINE)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=hessonite_deser DATABASE=$(TOP)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check on a known bad database: a macro turned to face the
# core edge must fail it
.PHONY: check-floorplan-bad
check-floorplan-bad: $(ENGINE)/5_place.odb
	$(OPENROAD) tests/floorplan/turned_macro.tcl
	! LEVEL=deser_engine DATABASE=$(BUILD)/tests/turned_macro.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/tests/turned_macro.log
	grep -q "FAIL orientation" $(BUILD)/tests/turned_macro.log

# Continuous integration's part of the flow: the engine through global
# placement with the flow's checks, the floorplan and scan targets, and
# signoff's early run on the engine's placement and the top's netlist
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory $(ENGINE)/5_1_global.odb
	LEVEL=deser_engine CHECK_INPUT=5_1_global $(OPENROAD) flow/common/ci_checks.tcl 2>&1 | tee $(ENGINE)/logs/ci_checks.log
	! grep -E "^\[WARNING STA-[0-9]+\].*not found" $(ENGINE)/logs/5_1_global.log $(ENGINE)/logs/ci_checks.log
	LEVEL=deser_engine DATABASE=$(ENGINE)/5_1_global.odb LEGALIZED=0 $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory ABSTRACT_SOURCE=5_1_global $(TOP)/1_synth.odb
	signoff run signoff/deser_engine.toml -j $(THREADS) --early $(ENGINE)/5_1_global.odb --out build/signoff/ci/deser_engine
	signoff run signoff/hessonite_deser.toml -j $(THREADS) --early $(TOP)/1_synth.v --out build/signoff/ci/hessonite_deser

# Continuous integration: the model's tests, the generated cases, signoff's
# function checks at both levels and ci-flow, with a closing count
.PHONY: ci
ci:
	scripts/ci.sh

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C protocol model

# Test inputs written by the reference model
.PHONY: cases
cases:
	python3 model/gen_cases.py

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)
