# hessonite-deser build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME
BUILD := build/flow
THREADS := 12
OPENROAD := THREADS=$(THREADS) openroad -no_init -exit -threads $(THREADS)

ENGINE := $(BUILD)/deser_engine
TOP := $(BUILD)/hessonite_deser
ENGINE_VIEWS := $(ENGINE)/deser_engine.lef $(foreach role,slow typical fast,$(ENGINE)/deser_engine_$(role).lib)
# Each output's early and late arrival inside the engine, written with the
# views, for the top's hold padding
ENGINE_EARLY := $(foreach role,slow typical fast,$(ENGINE)/deser_engine_$(role).early)

# Engine abstract for the top, from the routed engine; CI takes it from
# global placement
ABSTRACT_SOURCE ?= 9_final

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
# Each level depends on the sources its design file lists, so a change in
# the top's RTL leaves the engine's synthesis alone
design_sources = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
ENGINE_RTL := $(call design_sources,deser_engine)
TOP_RTL := $(filter-out rtl/engine/%,$(call design_sources,hessonite_deser))
$(ENGINE)/1_synth.odb: $(ENGINE_RTL)
$(TOP)/1_synth.odb: $(TOP_RTL)
$(BUILD)/%/1_synth.odb: designs/%.json flow/%/config.mk constraints/%.func.sdc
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

$(TOP)/5_1_global.odb: flow/hessonite_deser/queue_fence.tcl
$(BUILD)/%/5_1_global.odb: $(BUILD)/%/4_scan.odb flow/common/global_place.tcl constraints/%.func.sdc $(STAGE_TCL)
	LEVEL=$* PLACE_DENSITY=$(PLACE_DENSITY_$*) $(OPENROAD) flow/common/global_place.tcl 2>&1 | tee $(BUILD)/$*/logs/5_1_global.log

$(TOP)/5_place.odb: flow/hessonite_deser/port_gates.tcl
$(BUILD)/%/5_place.odb: $(BUILD)/%/5_1_global.odb flow/common/place.tcl $(STAGE_TCL)
	LEVEL=$* $(OPENROAD) flow/common/place.tcl 2>&1 | tee $(BUILD)/$*/logs/5_place.log

# Clock tree with repair at both corners, the scan chains stitched by
# location, hold repair of the scan paths, global and detailed routing, and
# the final database with its views
$(BUILD)/%/6_cts.odb: $(BUILD)/%/5_place.odb flow/common/cts.tcl constraints/%.func.sdc $(STAGE_TCL)
	LEVEL=$* CTS_INPUT=5_place $(OPENROAD) flow/common/cts.tcl 2>&1 | tee $(BUILD)/$*/logs/6_cts.log

# The top's tree drives each engine's clock pin ahead of the top's
# registers by the engine's own insertion delay, read from the database that
# the engine's views come from: the final one with its extracted wires, or
# the placed one (CI) with estimated wires. r29's top was balanced to 418.2
# ps from the engine's 6_shift estimate while its views came from 9_final.
INSERTION_SPEF := $(if $(filter 9_final,$(ABSTRACT_SOURCE)),$(ENGINE)/9_final.spef)
$(ENGINE)/deser_engine.insertion: $(ENGINE)/$(ABSTRACT_SOURCE).odb $(INSERTION_SPEF) scripts/engine_insertion.tcl constraints/deser_engine.func.sdc
	mkdir -p $(ENGINE)/logs
	LEVEL=deser_engine DATABASE=$< SPEF=$(INSERTION_SPEF) OUTPUT=$@ $(OPENROAD) scripts/engine_insertion.tcl 2>&1 | tee $(ENGINE)/logs/engine_insertion.log

$(TOP)/6_cts.odb: $(TOP)/5_place.odb flow/hessonite_deser/cts.tcl flow/hessonite_deser/clock_util.tcl scripts/detour.py $(ENGINE)/deser_engine.insertion constraints/hessonite_deser.func.sdc $(STAGE_TCL)
	THREADS=$(THREADS) ENGINE_INSERTION=$(ENGINE)/deser_engine.insertion $(OPENROAD) flow/hessonite_deser/cts.tcl 2>&1 | tee $(TOP)/logs/6_cts.log

$(BUILD)/%/6_stitch.odb: $(BUILD)/%/6_cts.odb flow/common/stitch.tcl $(STAGE_TCL)
	LEVEL=$* STITCH_INPUT=6_cts STITCH_OUTPUT=6_stitch $(OPENROAD) flow/common/stitch.tcl 2>&1 | tee $(BUILD)/$*/logs/6_stitch.log

$(BUILD)/%/6_shift.odb: $(BUILD)/%/6_stitch.odb flow/common/shift_hold.tcl constraints/%.shift.sdc $(STAGE_TCL)
	LEVEL=$* $(OPENROAD) flow/common/shift_hold.tcl 2>&1 | tee $(BUILD)/$*/logs/6_shift.log

# The top buffers the connections that must go round an engine before it
# routes
$(TOP)/6_detour.odb: $(TOP)/6_shift.odb flow/hessonite_deser/detour.tcl scripts/detour.py $(STAGE_TCL)
	$(OPENROAD) flow/hessonite_deser/detour.tcl 2>&1 | tee $(TOP)/logs/6_detour.log

# The engine's global route keeps a few tiles of one unit over the middle
# SRAMs that no extra pass removes: 26 units after 10 passes, and at pass
# 48 the router stopped with GRT-0183 on a clock net (r39). It stops after
# 20 passes and leaves that overflow to the detailed router. With overflow
# left the router takes the tree's double spacing off one clock net at a
# time and runs all its passes again for each, so the clock nets route
# without it.
$(ENGINE)/7_groute.odb: $(ENGINE)/6_shift.odb flow/common/global_route.tcl $(STAGE_TCL)
	LEVEL=deser_engine GROUTE_ITERATIONS=20 GROUTE_ALLOW_CONGESTION=1 GROUTE_CLOCK_NDR=0 $(OPENROAD) flow/common/global_route.tcl 2>&1 | tee $(ENGINE)/logs/7_groute.log

# The top's global route still overflows (see signoff/pending), so it stops
# after 10 extra passes and goes on with the overflow left, its clock nets
# without the double spacing that the router would take off one net a pass
$(TOP)/7_groute.odb: $(TOP)/6_detour.odb flow/common/global_route.tcl $(STAGE_TCL)
	LEVEL=hessonite_deser GROUTE_INPUT=6_detour GROUTE_ITERATIONS=10 GROUTE_ALLOW_CONGESTION=1 GROUTE_CLOCK_NDR=0 $(OPENROAD) flow/common/global_route.tcl 2>&1 | tee $(TOP)/logs/7_groute.log

# ROUTE_PASSES bounds the router's passes at both levels when it is given.
# The engine's route converged in four passes (21 violations left) and then
# spent an hour of passes 5 to 64 on two violations at abutted SRAMs that
# no pass removed (r37), so it stops after 24. The top's route does not
# converge: with none of its global route's overflow left in the column,
# its passes ended with 42,595, 9,990 and 8,335 violations, the fourth at
# about 6,600 when it was stopped (r40), since the margin above engine 2
# and channel 2-3 carry over 90% of their tracks. So the top stops after
# its first pass, and its timing ECO after two (ECO_ROUTE_PASSES), and keeps its
# violations for sign-off to judge.
ROUTE_PASSES_deser_engine ?= 24
ROUTE_PASSES_hessonite_deser ?= 1
route_passes = $(or $(ROUTE_PASSES),$(ROUTE_PASSES_$(1)))
$(BUILD)/%/8_route.odb: $(BUILD)/%/7_groute.odb flow/common/route.tcl $(STAGE_TCL)
	LEVEL=$* ROUTE_PASSES=$(call route_passes,$*) $(OPENROAD) flow/common/route.tcl 2>&1 | tee $(BUILD)/$*/logs/8_route.log

# At the top, the write master's data-gate enable is placed at its gates
# before detailed routing
$(TOP)/7_groute_enable.odb: $(TOP)/7_groute.odb flow/hessonite_deser/gate_enable.tcl $(STAGE_TCL)
	LEVEL=hessonite_deser $(OPENROAD) flow/hessonite_deser/gate_enable.tcl 2>&1 | tee $(TOP)/logs/7_groute_enable.log

$(TOP)/8_route.odb: $(TOP)/7_groute_enable.odb flow/common/route.tcl $(STAGE_TCL)
	LEVEL=hessonite_deser ROUTE_INPUT=7_groute_enable ROUTE_PASSES=$(call route_passes,hessonite_deser) $(OPENROAD) flow/common/route.tcl 2>&1 | tee $(TOP)/logs/8_route.log

# Timing ECO on the routed database: repair on the extracted wires, pad the
# hold misses, and route every signal again from the guides. A session that
# kept the route ended with 434 violations on the engine (r40), and a
# clean-up session on that database that routed the 367 nets they named
# again went to 2,011, 522, 486 and 477, where its later passes did no
# work; the full route from the guides ended with none in 35 minutes. At
# the top a session that kept the route stopped with DRT-1231 on a new pin
# in each of three attempts (r40). eco.tcl keeps its ECO_REROUTE=touched
# mode, which reads the routed wires from an extraction of their own.
#
# flow/common/clock_split.tcl, which split the engine's clock leaves over
# the slew limit on the routed database, is not in the flow: it took the
# worst clock slew at TT from 124.1 to 165.4 ps (r42), since the copies of
# the leaf drivers hang on the level above, whose nets then spanned up to
# 131.6 um.
#
# ECO_ROUTE_PASSES bounds the passes of the ECO's route. At the top one
# pass left 36,783 violations and broken wires on the engines' inputs (a
# 106.7 fF net to u_engine3/in_ctx[0] at 2.7 ns of slew, setup -304.2 ps
# at SS, r42). r40's passes two and three had taken the route from 42,595
# to 9,990 and 8,335, at about 22 minutes a pass; r42's ECO route went
# from 37,359 to 12,549 in its first two. The top takes two: the third
# gained a sixth in r40 for 22 minutes more.
ECO_ROUTE_PASSES_deser_engine ?= $(ROUTE_PASSES_deser_engine)
ECO_ROUTE_PASSES_hessonite_deser ?= 2
eco_route_passes = $(or $(ECO_ROUTE_PASSES),$(ECO_ROUTE_PASSES_$(1)))

# The engine's round repairs with margins for what its own route adds: with
# none, sign-off found 23 pins over the slew limit at SS (up to 0.421 ns)
# and setup at -3.3 ps after the round's route (r40)
ECO_MARGINS_deser_engine ?= ECO_SLEW_MARGIN=20 ECO_SETUP_MARGIN=5
$(TOP)/8_eco.odb: $(ENGINE_EARLY)
$(BUILD)/%/8_eco.odb: $(BUILD)/%/8_route.odb flow/common/eco.tcl $(STAGE_TCL)
	LEVEL=$* ROUTE_PASSES=$(call eco_route_passes,$*) ECO_REROUTE=guides $(ECO_MARGINS_$*) \
	  $(OPENROAD) flow/common/eco.tcl 2>&1 | tee $(BUILD)/$*/logs/8_eco.log

# Violations that the ECO's route leaves are routed again, net by net. The
# top, whose route keeps thousands, takes no round; the engine takes one.
CLEAN_ROUNDS_deser_engine ?= 1
CLEAN_ROUNDS_hessonite_deser ?= 0
$(BUILD)/%/8_clean.odb: $(BUILD)/%/8_eco.odb flow/common/route_clean.tcl $(STAGE_TCL)
	LEVEL=$* ROUTE_PASSES=$(call route_passes,$*) CLEAN_ROUNDS=$(CLEAN_ROUNDS_$*) $(OPENROAD) flow/common/route_clean.tcl 2>&1 | tee $(BUILD)/$*/logs/8_clean.log

# The last setup and hold misses are mended by threshold flavour alone,
# which keeps every cell's outline, pins and wires: the engine's route from
# the ECO's guides read -6.6 ps of setup and -5.1 ps of hold at FF, and
# eleven swaps left +2.0 ps and +1.1 ps (r41)
$(BUILD)/%/8_clean.spef: $(BUILD)/%/8_clean.odb flow/common/extract.tcl $(STAGE_TCL)
	LEVEL=$* EXTRACT_INPUT=8_clean $(OPENROAD) flow/common/extract.tcl 2>&1 | tee $(BUILD)/$*/logs/8_clean_extract.log

$(BUILD)/%/8_vt.odb: $(BUILD)/%/8_clean.odb $(BUILD)/%/8_clean.spef flow/common/vt_swap.tcl $(STAGE_TCL)
	LEVEL=$* $(OPENROAD) flow/common/vt_swap.tcl 2>&1 | tee $(BUILD)/$*/logs/8_vt.log

$(BUILD)/%/9_final.odb: $(BUILD)/%/8_vt.odb flow/common/final.tcl $(STAGE_TCL)
	LEVEL=$* FINAL_INPUT=8_vt $(OPENROAD) flow/common/final.tcl 2>&1 | tee $(BUILD)/$*/logs/9_final.log

# GDS: the final DEF streamed with the kit's cell layouts
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEFS_deser_engine := $(foreach name,fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LEFS_hessonite_deser := $(foreach name,fakeram_256x128 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LEFS_deser_engine := $(SRAM_LEFS_deser_engine)
MACRO_LEFS_hessonite_deser := $(SRAM_LEFS_hessonite_deser) $(CURDIR)/$(ENGINE)/deser_engine.lef
$(BUILD)/%/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_$*) \
	  --reference-dir $(CURDIR)/$(BUILD)/$*

# The kit's SRAMs have no layout, so their cells are drawn with their LEF
# pins. Without them the grid's vias on the M4 supply pins stand alone in the
# top's GDS, because the rule check draws a black box's pins only in the
# level that it checks.
$(BUILD)/%/sram_pins.gds: $(BUILD)/%/klayout.lyt scripts/macro_pin_shapes.py
	$(PYTHON_EXE) scripts/macro_pin_shapes.py --tech $< --lef $(SRAM_LEFS_$*) --out $@ 2>&1 | tee $(BUILD)/$*/logs/sram_pins.log

$(BUILD)/%/9_final.gds: $(BUILD)/%/9_final.odb $(BUILD)/%/klayout.lyt $(BUILD)/%/sram_pins.gds
	klayout -zz -rd design_name=$* \
	  -rd in_def=$(BUILD)/$*/9_final.def \
	  -rd in_files="$(CELL_GDS) $(BUILD)/$*/sram_pins.gds" \
	  -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/$*/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/$*/logs/9_gds.log

# The top places the engine's own GDS with scripts/merge_gds.py instead of
# def2stream, which reads the engine's GDS into cells of the same names and
# so adds the engine's copies of shared vias to the top's. The script writes
# the GDS and then checks it against the DEF, the kit's cells, the SRAM pin
# cells and the engine's GDS.
MERGE_GDS_TOP := $(PYTHON_EXE) scripts/merge_gds.py --design hessonite_deser \
  --def $(TOP)/9_final.def --tech $(TOP)/klayout.lyt --cells $(CELL_GDS) $(TOP)/sram_pins.gds
$(TOP)/9_final.gds: $(TOP)/9_final.odb $(TOP)/klayout.lyt $(TOP)/sram_pins.gds $(ENGINE)/9_final.gds scripts/merge_gds.py
	$(MERGE_GDS_TOP) --block $(ENGINE)/9_final.gds --out $@ 2>&1 | tee $(TOP)/logs/9_gds.log

# Global placement density. The top's logic is sparse beside the engines,
# and the lower the density the more of it the placer spreads into the
# channels between the engines, whose wiring then overflows on
# the tiles over the engines: the placed top, routed globally with ten extra
# passes, overflowed by 22,247 at 0.40, 5,350 at 0.55, 2,356 at 0.65 and
# 1,428 at 0.75 (r31). Setup after placement was met at 0.40, 0.65 and
# 0.75, and missed by 326.8 ps at 0.30.
PLACE_DENSITY_deser_engine := 0.60
PLACE_DENSITY_hessonite_deser := 0.75

$(ENGINE_VIEWS) $(ENGINE_EARLY) &: $(ENGINE)/$(ABSTRACT_SOURCE).odb flow/deser_engine/abstract.tcl
	for corner in SS TT FF; do \
	  CORNER=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) flow/deser_engine/abstract.tcl 2>&1 | tee $(ENGINE)/logs/abstract_$$corner.log; \
	done

# Stage targets
LEVEL_NAMES := engine top
engine_LEVEL := deser_engine
top_LEVEL := hessonite_deser
STAGES := 1_synth:synth 2_floorplan:floorplan 3_pdn:pdn 4_scan:scan 5_1_global:global 5_place:place \
  6_cts:cts 6_stitch:stitch 6_shift:shift 7_groute:groute 8_route:route 8_eco:eco 8_clean:clean 8_vt:vt 9_final:final
define stage_target
.PHONY: $(1)-$(word 2,$(subst :, ,$(2)))
$(1)-$(word 2,$(subst :, ,$(2))): $(BUILD)/$($(1)_LEVEL)/$(word 1,$(subst :, ,$(2))).odb
endef
$(foreach level,$(LEVEL_NAMES),$(foreach stage,$(STAGES),$(eval $(call stage_target,$(level),$(stage)))))

.PHONY: top-detour
top-detour: $(TOP)/6_detour.odb

.PHONY: engine-abstract engine-gds top-gds engine-views
engine-abstract: $(ENGINE_VIEWS)

# The engine's hand-off views, committed under views/ from the final
# database; sign-off's rebuilt check compares them with a fresh build
# (in this make, not a second one, so that -o holds the stages before; a
# second make without it began the engine's route again in r42)
engine-views: $(ENGINE_VIEWS) $(ENGINE_EARLY)
	test "$(ABSTRACT_SOURCE)" = 9_final || { echo "engine-views: ABSTRACT_SOURCE is $(ABSTRACT_SOURCE), not 9_final"; exit 1; }
	mkdir -p views/deser_engine
	cp $(ENGINE_VIEWS) $(ENGINE_EARLY) views/deser_engine/
engine-gds: $(ENGINE)/9_final.gds
top-gds: $(TOP)/9_final.gds

# The top's abstract of the L, which must leave the notch clear, and its
# timing model at each corner, each in a session of its own, on the
# engine's models of the same corner
TOP_LEF := $(TOP)/hessonite_deser.lef
TOP_MODELS := $(foreach role,slow typical fast,$(TOP)/hessonite_deser_$(role).lib)
CORNER_slow := SS
CORNER_typical := TT
CORNER_fast := FF
$(TOP_LEF): $(TOP)/9_final.odb flow/hessonite_deser/abstract_lef.tcl
	$(OPENROAD) flow/hessonite_deser/abstract_lef.tcl 2>&1 | tee $(TOP)/logs/abstract_lef.log

$(TOP)/hessonite_deser_%.lib: $(TOP)/9_final.odb $(ENGINE)/deser_engine_%.lib flow/hessonite_deser/abstract.tcl
	CORNER=$(CORNER_$*) $(OPENROAD) flow/hessonite_deser/abstract.tcl 2>&1 | tee $(TOP)/logs/abstract_$(CORNER_$*).log

# Hand-off views of both levels in build/views/<level>/, from the final
# databases, with a README each. VIEWS_RUN names the run in the READMEs.
# The engine's LEF and Liberty are also copied to views/deser_engine/.
VIEWS_RUN ?= an unnamed run
.PHONY: views views-check views-check-bad
views:
	$(MAKE) --no-print-directory ABSTRACT_SOURCE=9_final engine-views $(ENGINE)/9_final.gds $(TOP)/9_final.gds $(TOP_LEF) $(TOP_MODELS)
	VIEWS_RUN="$(VIEWS_RUN)" scripts/views.sh

# Each view read back, and the models' late arrivals against flat timing
views-check:
	THREADS=$(FLAT_THREADS) scripts/views_check.sh 2>&1 | tee build/views_check.log

# The read-back check on a known bad input: the engine's SS model with
# one output's clock-to-output table 20% slower must fail it at that output
views-check-bad:
	rm -rf build/tests/views_scaled
	mkdir -p build/tests/views_scaled
	cp -rs $(CURDIR)/build/views/. build/tests/views_scaled/
	rm build/tests/views_scaled/deser_engine/deser_engine_slow.lib
	$(PYTHON_EXE) tests/checks/liberty_scaled_arc.py build/views/deser_engine/deser_engine_slow.lib \
	  'wc_wr_data[78]' 1.2 build/tests/views_scaled/deser_engine/deser_engine_slow.lib
	! VIEWS=build/tests/views_scaled OUT=build/tests/views_check_scaled CORNERS=SS THREADS=$(FLAT_THREADS) \
	  scripts/views_check.sh 2>&1 | tee build/tests/views_check_scaled.log
	grep -q "views_check: compare_SS: FAIL engine model: worst late difference +[0-9.]* ps, u_engine[0-3]/wc_wr_data\[78\] at " build/tests/views_check_scaled.log

# Global routing of a placed level, to judge its congestion; nothing saved
.PHONY: engine-congestion top-congestion
engine-congestion: $(ENGINE)/5_place.odb
	LEVEL=deser_engine $(OPENROAD) flow/common/congestion.tcl 2>&1 | tee $(ENGINE)/logs/congestion.log
top-congestion: $(TOP)/5_place.odb
	LEVEL=hessonite_deser $(OPENROAD) flow/common/congestion.tcl 2>&1 | tee $(TOP)/logs/congestion.log

# Pictures of the placed levels
.PHONY: pictures routed-pictures
pictures: runs/deser_engine_placed.png runs/hessonite_deser_placed.png
routed-pictures: runs/deser_engine_routed.png runs/hessonite_deser_routed.png
runs/%_routed.png: $(BUILD)/%/9_final.odb flow/common/picture_routed.tcl scripts/shrink_picture.py
	LEVEL=$* PICTURE=$(BUILD)/$*/routed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/picture_routed.tcl
	scripts/shrink_picture.py $(BUILD)/$*/routed.png $@ 700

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

# Targets that signoff does not measure
#
# These rules use the Makefile's ENGINE, TOP, BUILD, RTL and OPENROAD.
# TARGET_STAGE picks the database that the floorplan targets are read
# from; signoff's run uses the final one.

TARGET_STAGE ?= 5_place
ACTIVITY := build/activity/deser_engine.activity build/activity/hessonite_deser.activity

.PHONY: check-targets utilization channels vt-share four-state four-state-netlist ir-report port-skew
check-targets: utilization channels vt-share four-state ir-report

utilization: $(ENGINE)/$(TARGET_STAGE).odb $(TOP)/$(TARGET_STAGE).odb
	LEVEL=deser_engine DATABASE=$(ENGINE)/$(TARGET_STAGE).odb $(OPENROAD) scripts/utilization.tcl
	LEVEL=hessonite_deser DATABASE=$(TOP)/$(TARGET_STAGE).odb $(OPENROAD) scripts/utilization.tcl

channels: $(TOP)/$(TARGET_STAGE).odb
	LEVEL=hessonite_deser DATABASE=$(TOP)/$(TARGET_STAGE).odb $(OPENROAD) scripts/channels.tcl

vt-share: $(ENGINE)/$(TARGET_STAGE).odb $(TOP)/$(TARGET_STAGE).odb
	LEVEL=deser_engine DATABASE=$(ENGINE)/$(TARGET_STAGE).odb $(OPENROAD) scripts/vt_share.tcl
	LEVEL=hessonite_deser DATABASE=$(TOP)/$(TARGET_STAGE).odb $(OPENROAD) scripts/vt_share.tcl

# Maps of a level's first-pass route violations beside its placed cell
# density and its global route's guides (runs/r36_engine_route_maps.png)
.PHONY: engine-route-maps
engine-route-maps: $(ENGINE)/8_route.odb
	DATABASE=$(ENGINE)/8_route.odb OUTPUT=$(ENGINE)/reports/8_route.density.txt $(OPENROAD) scripts/cell_density.tcl
	scripts/route_maps.py --drc $(ENGINE)/reports/8_route.drc.rpt --density $(ENGINE)/reports/8_route.density.txt \
	  --guides $(ENGINE)/7_groute.guide --out $(ENGINE)/reports/8_route.maps.png

# Tracks and nets in the top's channels and mouths, on its global route
.PHONY: channel-count
channel-count: $(TOP)/7_groute.odb
	LEVEL=hessonite_deser DATABASE=$(TOP)/7_groute.odb GUIDES=$(TOP)/7_groute.guide \
	  CONGESTION=$(TOP)/reports/7_groute.congestion.rpt $(OPENROAD) scripts/channel_count.tcl

# Four-state reset simulation, on the RTL and on the final netlists
four-state:
	scripts/four_state.sh

four-state-netlist: $(ENGINE)/9_final.v $(TOP)/9_final.v
	OUT=build/four_state_netlist scripts/four_state.sh --engine $(ENGINE)/9_final.v --top $(TOP)/9_final.v

# Workload activity for the power of both levels
$(ACTIVITY) &: $(RTL) $(wildcard tb/*.sv) $(wildcard tests/cases/workload/*) scripts/workload_activity.sh \
    scripts/workload_dump.sv scripts/workload_dump.vlt scripts/workload_cells.v scripts/vcd_activity.py
	scripts/workload_activity.sh

# Static IR drop at 1.25 times peak, the engine first, since the top adds
# the engine's power and drop
IR_STAGE ?= $(TARGET_STAGE)
ir-report: $(ENGINE)/$(IR_STAGE).odb $(TOP)/$(IR_STAGE).odb $(ACTIVITY)
	mkdir -p build/ir
	LEVEL=deser_engine DATABASE=$(ENGINE)/$(IR_STAGE).odb $(OPENROAD) scripts/ir_report.tcl 2>&1 | tee build/ir/deser_engine.log || true
	LEVEL=hessonite_deser DATABASE=$(TOP)/$(IR_STAGE).odb $(OPENROAD) scripts/ir_report.tcl 2>&1 | tee build/ir/hessonite_deser.log
	! grep -h "ir_report: FAIL" build/ir/deser_engine.log build/ir/hessonite_deser.log

# Clock skew across the engine boundary, once both levels have their trees.
# The engine's run writes its port arrivals for the top's run.
SKEW_STAGE ?= 9_final
ENGINE_SKEW_STAGE ?= $(SKEW_STAGE)
TOP_SKEW_STAGE ?= $(SKEW_STAGE)
port-skew: $(ENGINE)/$(ENGINE_SKEW_STAGE).odb $(TOP)/$(TOP_SKEW_STAGE).odb
	mkdir -p build/port_skew
	LEVEL=deser_engine DATABASE=$(ENGINE)/$(ENGINE_SKEW_STAGE).odb LATENCY=build/port_skew/deser_engine.latency \
	  $(OPENROAD) scripts/port_skew.tcl 2>&1 | tee build/port_skew/deser_engine.log
	LEVEL=hessonite_deser DATABASE=$(TOP)/$(TOP_SKEW_STAGE).odb LATENCY=build/port_skew/deser_engine.latency \
	  $(OPENROAD) scripts/port_skew.tcl 2>&1 | tee build/port_skew/hessonite_deser.log

# Flat timing of both levels' final netlists and parasitics in every mode
# and corner. FLAT_DEVELOPMENT=1 takes the top's netlist from its shift
# stage with no parasitics, and can never pass.
ifeq ($(FLAT_DEVELOPMENT),1)
FLAT_INPUTS := $(ENGINE)/9_final.odb $(TOP)/6_shift.odb
else
FLAT_INPUTS := $(ENGINE)/9_final.odb $(TOP)/9_final.odb
endif
FLAT_THREADS ?= 3
.PHONY: flat-timing
flat-timing: $(FLAT_INPUTS)
	FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) THREADS=$(FLAT_THREADS) scripts/flat_timing.sh

# Each script on a known bad input (tests/checks), which it must fail
.PHONY: check-targets-bad
check-targets-bad: $(ENGINE)/2_floorplan.odb $(ENGINE)/5_place.odb $(TOP)/2_floorplan.odb $(ACTIVITY)
	mkdir -p build/tests
	INPUT=$(ENGINE)/2_floorplan.odb OUTPUT=build/tests/thin_floorplan.odb $(OPENROAD) tests/checks/thin_floorplan.tcl
	! LEVEL=deser_engine DATABASE=$(ENGINE)/5_place.odb FLOORPLAN=build/tests/thin_floorplan.odb $(OPENROAD) scripts/utilization.tcl | tee build/tests/thin_floorplan.log
	grep -q "utilization: FAIL engine utilization at the floorplan" build/tests/thin_floorplan.log
	INPUT=$(TOP)/2_floorplan.odb OUTPUT=build/tests/wide_channel.odb $(OPENROAD) tests/checks/wide_channel.tcl
	! LEVEL=hessonite_deser DATABASE=build/tests/wide_channel.odb $(OPENROAD) scripts/channels.tcl | tee build/tests/wide_channel.log
	grep -q "channels: FAIL between u_engine0 and u_engine1" build/tests/wide_channel.log
	INPUT=$(ENGINE)/5_place.odb OUTPUT=build/tests/slvt_swap.odb $(OPENROAD) tests/checks/slvt_swap.tcl
	! LEVEL=deser_engine DATABASE=build/tests/slvt_swap.odb $(OPENROAD) scripts/vt_share.tcl | tee build/tests/slvt_swap.log
	grep -q "vt_share: FAIL deser_engine SLVT share" build/tests/slvt_swap.log
	INPUT=$(ENGINE)/5_place.odb OUTPUT=build/tests/one_strap_feed.odb $(OPENROAD) tests/checks/one_strap_feed.tcl
	! LEVEL=deser_engine DATABASE=build/tests/one_strap_feed.odb REPORT=build/tests/one_strap_feed.rpt $(OPENROAD) scripts/ir_report.tcl | tee build/tests/one_strap_feed.log
	grep -q "ir_report: FAIL deser_engine VDD drop" build/tests/one_strap_feed.log
	rm -rf build/tests/four_state_unreset
	mkdir -p build/tests/four_state_unreset/tests/cases
	cp -r rtl macros designs build/tests/four_state_unreset/
	cp -r tests/cases/workload build/tests/four_state_unreset/tests/cases/
	patch -d build/tests/four_state_unreset -p1 < tests/checks/four_state_unreset_ready.patch
	! SOURCE_ROOT=build/tests/four_state_unreset OUT=build/tests/four_state_unreset/build scripts/four_state.sh | tee build/tests/four_state_unreset.log
	grep -q "four_state: FAIL during and after the power-on reset" build/tests/four_state_unreset.log

# The clock skew check on a known bad input: engine 0's clock pin moved to
# the clock port's net must fail it
.PHONY: port-skew-bad
port-skew-bad: $(ENGINE)/$(ENGINE_SKEW_STAGE).odb $(TOP)/$(TOP_SKEW_STAGE).odb
	mkdir -p build/tests
	LEVEL=deser_engine DATABASE=$(ENGINE)/$(ENGINE_SKEW_STAGE).odb LATENCY=build/tests/deser_engine.latency $(OPENROAD) scripts/port_skew.tcl
	INPUT=$(TOP)/$(TOP_SKEW_STAGE).odb OUTPUT=build/tests/engine_clock_on_root.odb $(OPENROAD) tests/checks/engine_clock_on_root.tcl
	! LEVEL=hessonite_deser DATABASE=build/tests/engine_clock_on_root.odb LATENCY=build/tests/deser_engine.latency \
	  $(OPENROAD) scripts/port_skew.tcl 2>&1 | tee build/tests/engine_clock_on_root.log
	grep -q "port_skew: FAIL u_engine0 registers and SRAMs on both sides" build/tests/engine_clock_on_root.log

# The top's GDS merge on known bad engine GDS files: one without its widest
# M5 strap must fail the check of the merged top, one with its top cell
# renamed and a missing one must stop the merge
.PHONY: gds-merge-bad
gds-merge-bad: $(TOP)/9_final.gds $(ENGINE)/9_final.gds
	mkdir -p build/tests
	$(PYTHON_EXE) tests/checks/engine_gds_without_strap.py $(ENGINE)/9_final.gds build/tests/engine_without_strap.gds
	! $(MERGE_GDS_TOP) --block build/tests/engine_without_strap.gds --out $(TOP)/9_final.gds --check-only 2>&1 | tee build/tests/engine_without_strap.log
	grep -q "merge_gds: FAIL deser_engine is not drawn as in build/tests/engine_without_strap.gds" build/tests/engine_without_strap.log
	$(PYTHON_EXE) tests/checks/engine_gds_renamed.py $(ENGINE)/9_final.gds build/tests/engine_renamed.gds
	! $(MERGE_GDS_TOP) --block build/tests/engine_renamed.gds --out build/tests/engine_renamed_top.gds 2>&1 | tee build/tests/engine_renamed.log
	grep -q "merge_gds: FAIL the top cell of build/tests/engine_renamed.gds, deser_engine_renamed, is not a macro" build/tests/engine_renamed.log
	! $(MERGE_GDS_TOP) --block build/tests/engine_absent.gds --out build/tests/engine_absent_top.gds 2>&1 | tee build/tests/engine_absent.log
	grep -q "merge_gds: FAIL missing input build/tests/engine_absent.gds" build/tests/engine_absent.log

# Spacing floor of M1 to M3 over each level's whole GDS: any two edges
# closer than the kit's 18 nm, whatever their lengths. The flow's KLayout
# deck, which sign-off's drc runs, drops each spacing marker that touches an
# edge shorter than its rule's length, so it judges no gap under 18 nm at a
# wire's end, and sign-off checks a fifth of a large die's windows. This
# check reads every window (scripts/spacing_floor.drc).
SPACING_FLOOR = $(PYTHON_EXE) scripts/spacing_floor.py --threads $(THREADS)
.PHONY: spacing-floor spacing-floor-bad
spacing-floor: $(ENGINE)/9_final.gds $(TOP)/9_final.gds
	mkdir -p build/checks
	status=0; \
	$(SPACING_FLOOR) --gds $(ENGINE)/9_final.gds --top deser_engine \
	  --report build/checks/spacing_floor_deser_engine.lyrdb --summary build/checks/spacing_floor_deser_engine.txt || status=1; \
	$(SPACING_FLOOR) --gds $(TOP)/9_final.gds --top hessonite_deser --blocks deser_engine \
	  --report build/checks/spacing_floor_hessonite_deser.lyrdb --summary build/checks/spacing_floor_hessonite_deser.txt || status=1; \
	exit $$status

# The spacing floor on a known bad input: a wire's end 12 nm from a side on
# each of M1, M2 and M3 must fail it with one marker a layer
spacing-floor-bad:
	mkdir -p build/tests
	$(PYTHON_EXE) tests/checks/spacing_floor_gaps.py build/tests/spacing_floor_gaps.gds
	! $(SPACING_FLOOR) --gds build/tests/spacing_floor_gaps.gds --top gaps \
	  --report build/tests/spacing_floor_gaps.lyrdb --summary build/tests/spacing_floor_gaps.txt 2>&1 | tee build/tests/spacing_floor_gaps.log
	grep -q "spacing_floor: FAIL 3 gaps under 18 nm" build/tests/spacing_floor_gaps.log
	for layer in M1 M2 M3; do grep -q "spacing_floor:   $$layer: 1$$" build/tests/spacing_floor_gaps.log; done

# Flat timing on a known bad input: an engine SPEF whose names match no net
# must fail it, at one mode and corner
.PHONY: flat-timing-bad
flat-timing-bad: $(FLAT_INPUTS)
	tests/checks/spef_without_nets.sh $(ENGINE)/9_final.spef build/tests/spef_without_nets.spef
	! FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) ENGINE_SPEF=build/tests/spef_without_nets.spef MODES=func CORNERS=SS \
	  OUT=build/tests/flat_timing THREADS=$(FLAT_THREADS) \
	  scripts/flat_timing.sh 2>&1 | tee build/tests/spef_without_nets.log
	grep -q "flat_timing: func SS: FAIL u_engine0 parasitics" build/tests/spef_without_nets.log

# Scan shift simulation of each level's final netlist (Verilator, 2 build
# jobs); the chain record comes from the stitch stage
.PHONY: scan-shift scan-shift-engine scan-shift-top
scan-shift: scan-shift-engine scan-shift-top
scan-shift-engine: $(ENGINE)/9_final.odb
	THREADS=2 scripts/scan_shift.sh deser_engine 2>&1 | tee $(ENGINE)/logs/scan_shift.log
scan-shift-top: $(TOP)/9_final.odb $(ENGINE)/9_final.odb
	THREADS=2 scripts/scan_shift.sh hessonite_deser 2>&1 | tee $(TOP)/logs/scan_shift.log

# Memory BIST of all 42 macros in the final netlists (Verilator, 2 build
# jobs); BIST_TOP and BIST_ENGINE name other netlists
BIST_TOP ?= $(TOP)/9_final.v
BIST_ENGINE ?= $(ENGINE)/9_final.v
.PHONY: bist-netlist bist-netlist-bad
bist-netlist: $(BIST_TOP) $(BIST_ENGINE)
	mkdir -p build/bist_netlist
	THREADS=2 scripts/bist_netlist.sh --top $(BIST_TOP) --engine $(BIST_ENGINE) 2>&1 | tee build/bist_netlist/bist_netlist.log

# The BIST check on a known bad input: one stuck cell in engine 3's odd
# stack levels must fail it on that macro's bit alone
bist-netlist-bad: $(BIST_TOP) $(BIST_ENGINE)
	mkdir -p build/tests
	! THREADS=2 scripts/bist_netlist.sh --top $(BIST_TOP) --engine $(BIST_ENGINE) --stuck tests/checks/bist_stuck_cell.txt 2>&1 | tee build/tests/bist_stuck_cell.log
	grep -q "^BIST NETLIST FAIL fail bit 31 (u_engine3.g_stack\[1\].u_bank.u_macro);" build/tests/bist_stuck_cell.log

# Floorplan and scan check of the stitched levels (chain items apply)
.PHONY: check-stitched
check-stitched: $(ENGINE)/6_stitch.odb $(TOP)/6_stitch.odb
	LEVEL=deser_engine DATABASE=$(ENGINE)/6_stitch.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=hessonite_deser DATABASE=$(TOP)/6_stitch.odb $(OPENROAD) scripts/check_floorplan.tcl

# The scan checks on known bad inputs: each must fail, for the reason named
.PHONY: scan-bad
scan-bad: $(ENGINE)/6_stitch.odb
	mkdir -p $(BUILD)/tests
	$(OPENROAD) tests/scan/skip_flop.tcl
	! DATABASE=$(BUILD)/tests/skip_flop.odb OUT=build/scan_shift/skip_flop THREADS=2 scripts/scan_shift.sh deser_engine 2>&1 | tee $(BUILD)/tests/skip_flop_shift.log
	grep -q "^SCAN SHIFT FAIL: deser_engine, [0-9]* mismatches" $(BUILD)/tests/skip_flop_shift.log
	! LEVEL=deser_engine DATABASE=$(BUILD)/tests/skip_flop.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/tests/skip_flop_check.log
	grep -q "FAIL scan: 20 chains each run" $(BUILD)/tests/skip_flop_check.log
	$(OPENROAD) tests/scan/joined_chains.tcl
	! LEVEL=deser_engine DATABASE=$(BUILD)/tests/joined_chains.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/tests/joined_chains_check.log
	grep -q "FAIL scan: 20 chains stitched at this level hold" $(BUILD)/tests/joined_chains_check.log
	grep -q "FAIL scan: every chain stays in its own clock domain" $(BUILD)/tests/joined_chains_check.log
	tests/scan/missing_port.sh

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

# Line and branch coverage of the bench at both levels
.PHONY: coverage
coverage:
	signoff run signoff/deser_engine.toml -j 3 --only coverage --out build/signoff/coverage/deser_engine
	signoff run signoff/hessonite_deser.toml -j 3 --only coverage --out build/signoff/coverage/hessonite_deser

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C protocol model

# Test inputs written by the reference model
.PHONY: cases
cases:
	python3 model/gen_cases.py

# Sign-off from a clean checkout: both levels to GDS, the engine first and
# the top on the engine's final views, signoff's run on each, then the
# project's own scripts on the final databases. Three phases: the engine to
# GDS and its views; then the engine's sign-off beside the top's build; then the top's
# sign-off beside the own scripts. A failed check does not stop the run,
# but a failed build does, since every later step needs its GDS. Each step
# writes build/signoff/make_<step>.log, and build/signoff/signoff.log gets a
# line with the time taken and the steps that failed.
SIGNOFF_SETTINGS := ABSTRACT_SOURCE=9_final TARGET_STAGE=9_final IR_STAGE=9_final SKEW_STAGE=9_final FLAT_DEVELOPMENT=0
SIGNOFF_CHECKS := check-targets port-skew flat-timing scan-shift four-state-netlist bist-netlist spacing-floor
.PHONY: signoff engine-signoff top-signoff
signoff:
	mkdir -p build/signoff
	rm -f build/signoff/make_failed
	started=$$(date +%s); \
	step() { \
	  echo "signoff: $$1 started $$(date -u +%H:%M)"; \
	  if $(MAKE) --no-print-directory $(SIGNOFF_SETTINGS) $$2 $$1 > build/signoff/make_$$1.log 2>&1; then \
	    echo "signoff: $$1 passed $$(date -u +%H:%M)"; \
	  else \
	    echo "signoff: $$1 failed $$(date -u +%H:%M), see build/signoff/make_$$1.log"; \
	    echo $$1 >> build/signoff/make_failed; \
	    return 1; \
	  fi; \
	}; \
	checks() { for check in $(SIGNOFF_CHECKS); do step $$check || true; done; }; \
	if step engine-gds && step engine-abstract; then \
	  step engine-signoff SIGNOFF_JOBS=4 & \
	  if step top-gds; then built=1; else built=0; fi; wait; \
	  if [ $$built = 1 ]; then \
	    step top-signoff & \
	    checks; wait; \
	  fi; \
	fi; \
	failed=$$(cat build/signoff/make_failed 2>/dev/null | tr '\n' ' ' || true); \
	minutes=$$(( ($$(date +%s) - started + 59) / 60 )); \
	echo "$$(date -u '+%Y-%m-%d %H:%M') $$(git rev-parse --short HEAD 2>/dev/null) make signoff: $$minutes min, failed: $${failed:-none}" >> build/signoff/signoff.log; \
	tail -1 build/signoff/signoff.log; \
	test -z "$$failed"

SIGNOFF_JOBS ?= $(THREADS)
engine-signoff: $(ENGINE)/9_final.gds
	signoff run signoff/deser_engine.toml -j $(SIGNOFF_JOBS) --out build/signoff/deser_engine

top-signoff: $(TOP)/9_final.gds
	signoff run signoff/hessonite_deser.toml -j $(SIGNOFF_JOBS) --out build/signoff/hessonite_deser

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)
