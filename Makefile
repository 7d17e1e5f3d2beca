# ==========================================================================
# Makefile: implementation flow of the tile and the top
# ==========================================================================

include tools/tools.mk
include tools/equivalence.mk

SHELL               := /bin/bash
.SHELLFLAGS         := -o pipefail -c
.DELETE_ON_ERROR:

export THREADS
export TOOL_VERSIONS
export SIGNOFF_MODE ?= user

# Speed grade: none for the 1.05 GHz part, the default; GRADE=1150mhz
# builds the 1.15 GHz grade from its settings (flow/grade_1150mhz.tcl) in
# build/1150mhz, and signs it off with signoff/*_1150mhz.toml. The grade's
# user-clock period (ps) and port shares come from its settings and reach
# the constraints as USER_PERIOD_PS and PORT_SHARES.
export GRADE        ?=
ifeq ($(GRADE),)
GRADE_SUFFIX        :=
GRADE_SETTINGS      :=
PERIOD_NS           := 0.952
export BUILD_ROOT   ?= build
unexport USER_PERIOD_PS PORT_SHARES
else
GRADE_SUFFIX        := _$(GRADE)
GRADE_SETTINGS      := flow/grade_$(GRADE).tcl
export BUILD_ROOT   ?= build/$(GRADE)
grade_setting        = $(shell echo 'set design {}; source $(GRADE_SETTINGS); puts [set $(1)]' | tclsh)
export USER_PERIOD_PS := $(call grade_setting,user_period_ps)
export PORT_SHARES    := $(call grade_setting,port_shares)
ifeq ($(USER_PERIOD_PS),)
$(error no user_period_ps in $(GRADE_SETTINGS))
endif
PERIOD_NS           := $(shell python3 -c 'print(round($(USER_PERIOD_PS) / 1000.0, 4))')
ifeq ($(origin THREADS),file)
THREADS             := $(call grade_setting,flow_threads)
endif
endif
export PERIOD_NS
SIGNOFF_TILE        := signoff/efpga_tile$(GRADE_SUFFIX).toml
SIGNOFF_TOP         := signoff/efpga_top$(GRADE_SUFFIX).toml

TILE                := efpga_tile
TOP                 := efpga_top
TILE_DIR            := $(BUILD_ROOT)/$(TILE)
TOP_DIR             := $(BUILD_ROOT)/$(TOP)

TILE_SDC            ?= constraints/$(TILE).sdc
TOP_SDC             ?= constraints/$(TOP).sdc

rtl_files            = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL            := $(call rtl_files,designs/$(TILE).json)
TOP_RTL             := $(call rtl_files,design.json)

KIT_SCRIPTS         := flow/common.tcl flow/open.tcl $(PNR_HOOKS) $(GRADE_SETTINGS)
HASH                 = flow/input_hash.sh

CORNERS             := SS TT FF

.PHONY: all flow place route pictures clean-tile clean-top FORCE
.PHONY: units-tile synth-tile floorplan-tile scan-tile pdn-tile place-tile cts-tile route-tile eco-tile final-tile abstract-tile check-tile
.PHONY: synth-top floorplan-top pdn-top place-top cts-top route-top eco-top final-top check-top
.PHONY: flow-check flow-check-tile flow-check-top check-loops doc-images bumps ir-maps

all: flow
flow: final-tile final-top abstract-tile pictures check-tile check-top
place: place-tile place-top
route: route-tile route-top

# --------------------------------------------------------------------------
# Stage template
# --------------------------------------------------------------------------

# $(call pnr_stage,LEVEL_DIR,LEVEL,STAGE,SCRIPT,SECTION,INPUT,SDC,EXTRA_INPUTS)
# Each stage is one session of the router on the checkpoint of the stage
# before it, and writes its own checkpoint as .odb and .def.
define pnr_stage
$(1)/.inputs/$(3): FORCE | $(6) $(8)
	@$(HASH) $$@ flow/$(2).tcl "$(5)" $(4) $(KIT_SCRIPTS) $(7) $(6) $(8)

$(1)/$(3).odb: $(1)/.inputs/$(3)
	@mkdir -p $(1)/logs $(1)/reports
	LEVEL=$(2) STAGE=$(3) INPUT=$(6) SDC=$(7) BUILD_DIR=$(1) \
	  $(call timed,$(1)/logs/$(3)) $(PNR) $(1)/logs/$(3).log $(4)
endef

# $(call gds_stage,LEVEL_DIR,LEVEL,BLOCK_GDS)
# The GDS is merged from the fill stage's DEF and the cells' own layouts.
define gds_stage
$(1)/final.gds: $(1)/6_1_fill.odb flow/stream.tcl flow/gds.py $(3)
	$(call timed,$(1)/logs/6_2_gds) env LEVEL=$(2) BUILD_DIR=$(1) \
	  tclsh flow/stream.tcl > $(1)/logs/6_2_gds.log 2>&1
endef

# Wall time and peak memory of a stage, beside its log
timed = /usr/bin/time -f "wall %e s peak %M kB" -o $(1).time

# The last checkpoint that a level reached
last_stage = $(basename $(lastword $(sort $(wildcard $(1)/[0-9]_*.odb))))

ROUTE_SCRIPTS := flow/report_timing.tcl flow/report_clocks.tcl flow/fence_strip.tcl flow/port_buffers.tcl

# --------------------------------------------------------------------------
# Tile
# --------------------------------------------------------------------------

# The tile is laid out in its implementation mode, in which both clocks run
$(TILE_DIR)/%: SIGNOFF_MODE = implementation

$(TILE_DIR)/.inputs/1_synth: FORCE
	@$(HASH) $@ flow/$(TILE).tcl Synthesis $(SYNTH_SCRIPT) flow/common.tcl $(GRADE_SETTINGS) $(TILE_SDC) $(TILE_RTL)

$(TILE_DIR)/1_synth.v: $(TILE_DIR)/.inputs/1_synth
	@mkdir -p $(TILE_DIR)/logs
	SIGNOFF_MODE=$(SIGNOFF_MODE) $(call timed,$(TILE_DIR)/logs/1_synth) $(SYNTH) $(TILE) $(TILE_DIR)/synth $(TILE_SDC) $(TILE_RTL) \
	  2>&1 | tee $(TILE_DIR)/logs/1_synth.log
	cp $(TILE_DIR)/synth/synth.v $@
	cp $@ $(TILE_DIR)/synth.v

# Counts by unit, from a build that keeps every module; reports only
units-tile:
	@mkdir -p $(TILE_DIR)/logs
	SYNTH_UNITS=1 $(SYNTH) $(TILE) $(TILE_DIR)/units $(TILE_SDC) $(TILE_RTL) > $(TILE_DIR)/logs/units.log 2>&1
	grep -A3 "^=== " $(TILE_DIR)/units/reports/synth_units.rpt | grep -E "^===|cells$$"

$(eval $(call pnr_stage,$(TILE_DIR),$(TILE),2_1_floorplan,flow/floorplan.tcl,Floorplan,$(TILE_DIR)/1_synth.v,$(TILE_SDC)))
$(eval $(call pnr_stage,$(TILE_DIR),$(TILE),2_2_scan_swap,flow/scan_swap.tcl,Scan,$(TILE_DIR)/2_1_floorplan.odb,$(TILE_SDC)))
$(eval $(call pnr_stage,$(TILE_DIR),$(TILE),2_3_pdn,flow/pdn.tcl,Power grid,$(TILE_DIR)/2_2_scan_swap.odb,$(TILE_SDC)))
$(eval $(call pnr_stage,$(TILE_DIR),$(TILE),3_1_global_place,flow/global_place.tcl,Placement,$(TILE_DIR)/2_3_pdn.odb,$(TILE_SDC)))
$(eval $(call pnr_stage,$(TILE_DIR),$(TILE),3_2_scan_stitch,flow/scan_stitch.tcl,Scan,$(TILE_DIR)/3_1_global_place.odb,$(TILE_SDC)))
$(eval $(call pnr_stage,$(TILE_DIR),$(TILE),3_3_place,flow/place.tcl,Placement,$(TILE_DIR)/3_2_scan_stitch.odb,$(TILE_SDC),flow/report_timing.tcl flow/fence_strip.tcl flow/port_buffers.tcl))
$(eval $(call pnr_stage,$(TILE_DIR),$(TILE),4_1_cts,flow/cts.tcl,Clock tree,$(TILE_DIR)/3_3_place.odb,$(TILE_SDC),$(ROUTE_SCRIPTS)))
$(eval $(call pnr_stage,$(TILE_DIR),$(TILE),5_1_global_route,flow/global_route.tcl,Routing,$(TILE_DIR)/4_1_cts.odb,$(TILE_SDC),$(ROUTE_SCRIPTS)))
$(eval $(call pnr_stage,$(TILE_DIR),$(TILE),5_2_detailed_route,flow/detailed_route.tcl,Routing,$(TILE_DIR)/5_1_global_route.odb,$(TILE_SDC)))
$(eval $(call pnr_stage,$(TILE_DIR),$(TILE),5_3_eco,flow/eco.tcl,Routing,$(TILE_DIR)/5_2_detailed_route.odb,$(TILE_SDC),$(ROUTE_SCRIPTS)))
$(eval $(call pnr_stage,$(TILE_DIR),$(TILE),6_1_fill,flow/fill.tcl,Routing,$(TILE_DIR)/5_3_eco.odb,$(TILE_SDC),$(ROUTE_SCRIPTS)))
$(eval $(call gds_stage,$(TILE_DIR),$(TILE)))

synth-tile:     $(TILE_DIR)/1_synth.v
floorplan-tile: $(TILE_DIR)/2_1_floorplan.odb
scan-tile:      $(TILE_DIR)/2_2_scan_swap.odb
pdn-tile:       $(TILE_DIR)/2_3_pdn.odb
place-tile:     $(TILE_DIR)/3_3_place.odb
cts-tile:       $(TILE_DIR)/4_1_cts.odb
route-tile:     $(TILE_DIR)/5_2_detailed_route.odb
eco-tile:       $(TILE_DIR)/5_3_eco.odb
final-tile:     $(TILE_DIR)/final.gds

# Abstract and timing views of the routed tile, one corner a session
TILE_VIEWS := $(TILE_DIR)/$(TILE).lef $(foreach corner,$(CORNERS),$(TILE_DIR)/$(TILE)_$(corner).lib)

$(TILE_DIR)/.inputs/abstract: FORCE | $(TILE_DIR)/6_1_fill.odb
	@$(HASH) $@ flow/$(TILE).tcl Abstract flow/abstract.tcl flow/report_clocks.tcl $(KIT_SCRIPTS) $(TILE_SDC) $(TILE_DIR)/6_1_fill.odb

$(TILE_DIR)/$(TILE)_%.lib: $(TILE_DIR)/.inputs/abstract
	LEVEL=$(TILE) STAGE=abstract_$* CORNER=$* TIMING_VIEW=1 CLOCK_TREE_BUILT=1 INPUT=$(TILE_DIR)/6_1_fill.odb SDC=$(TILE_SDC) BUILD_DIR=$(TILE_DIR) \
	  $(call timed,$(TILE_DIR)/logs/7_abstract_$*) $(PNR) $(TILE_DIR)/logs/7_abstract_$*.log flow/abstract.tcl

$(TILE_DIR)/$(TILE).lef: $(TILE_DIR)/$(TILE)_SS.lib

abstract-tile: $(TILE_VIEWS)

# The slow corner's view session also writes the tile's clock report
$(TILE_DIR)/reports/abstract_SS_clocks.rpt: $(TILE_DIR)/$(TILE)_SS.lib
	@test -f $@

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

$(TOP_DIR)/.inputs/1_synth: FORCE | $(TILE_DIR)/$(TILE)_SS.lib
	@$(HASH) $@ flow/$(TOP).tcl Synthesis $(SYNTH_SCRIPT) flow/common.tcl $(GRADE_SETTINGS) $(TOP_SDC) $(TOP_RTL) $(TILE_DIR)/$(TILE)_SS.lib

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/.inputs/1_synth
	@mkdir -p $(TOP_DIR)/logs
	SIGNOFF_MODE=$(SIGNOFF_MODE) $(call timed,$(TOP_DIR)/logs/1_synth) $(SYNTH) $(TOP) $(TOP_DIR)/synth $(TOP_SDC) $(TOP_RTL) \
	  2>&1 | tee $(TOP_DIR)/logs/1_synth.log
	cp $(TOP_DIR)/synth/synth.v $@
	cp $@ $(TOP_DIR)/synth.v

$(eval $(call pnr_stage,$(TOP_DIR),$(TOP),2_1_floorplan,flow/floorplan.tcl,Floorplan,$(TOP_DIR)/1_synth.v,$(TOP_SDC),$(TILE_VIEWS)))
$(eval $(call pnr_stage,$(TOP_DIR),$(TOP),2_2_scan_swap,flow/scan_swap.tcl,Scan,$(TOP_DIR)/2_1_floorplan.odb,$(TOP_SDC),$(TILE_VIEWS)))
$(eval $(call pnr_stage,$(TOP_DIR),$(TOP),2_3_pdn,flow/pdn.tcl,Power grid,$(TOP_DIR)/2_2_scan_swap.odb,$(TOP_SDC),$(TILE_VIEWS)))
$(eval $(call pnr_stage,$(TOP_DIR),$(TOP),3_1_global_place,flow/global_place.tcl,Placement,$(TOP_DIR)/2_3_pdn.odb,$(TOP_SDC),$(TILE_VIEWS)))
$(eval $(call pnr_stage,$(TOP_DIR),$(TOP),3_2_scan_stitch,flow/scan_stitch.tcl,Scan,$(TOP_DIR)/3_1_global_place.odb,$(TOP_SDC),$(TILE_VIEWS)))
$(eval $(call pnr_stage,$(TOP_DIR),$(TOP),3_3_place,flow/place.tcl,Placement,$(TOP_DIR)/3_2_scan_stitch.odb,$(TOP_SDC),$(TILE_VIEWS) flow/report_timing.tcl flow/fence_strip.tcl flow/port_buffers.tcl))
$(eval $(call pnr_stage,$(TOP_DIR),$(TOP),4_1_cts,flow/cts.tcl,Clock tree,$(TOP_DIR)/3_3_place.odb,$(TOP_SDC),$(TILE_VIEWS) $(ROUTE_SCRIPTS) flow/clock_trunk.tcl flow/balance_tile_clocks.tcl $(TILE_DIR)/reports/abstract_SS_clocks.rpt))
$(eval $(call pnr_stage,$(TOP_DIR),$(TOP),5_1_global_route,flow/global_route.tcl,Routing,$(TOP_DIR)/4_1_cts.odb,$(TOP_SDC),$(TILE_VIEWS) $(ROUTE_SCRIPTS)))
$(eval $(call pnr_stage,$(TOP_DIR),$(TOP),5_2_detailed_route,flow/detailed_route.tcl,Routing,$(TOP_DIR)/5_1_global_route.odb,$(TOP_SDC),$(TILE_VIEWS)))
$(eval $(call pnr_stage,$(TOP_DIR),$(TOP),5_3_eco,flow/eco.tcl,Routing,$(TOP_DIR)/5_2_detailed_route.odb,$(TOP_SDC),$(TILE_VIEWS) $(ROUTE_SCRIPTS)))
$(eval $(call pnr_stage,$(TOP_DIR),$(TOP),6_1_fill,flow/fill.tcl,Routing,$(TOP_DIR)/5_3_eco.odb,$(TOP_SDC),$(TILE_VIEWS) $(ROUTE_SCRIPTS)))
$(eval $(call gds_stage,$(TOP_DIR),$(TOP),$(TILE_DIR)/final.gds))

synth-top:     $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_1_floorplan.odb
pdn-top:       $(TOP_DIR)/2_3_pdn.odb
place-top:     $(TOP_DIR)/3_3_place.odb
cts-top:       $(TOP_DIR)/4_1_cts.odb
route-top:     $(TOP_DIR)/5_2_detailed_route.odb
eco-top:       $(TOP_DIR)/5_3_eco.odb
final-top:     $(TOP_DIR)/final.gds

# --------------------------------------------------------------------------
# Checks and pictures
# --------------------------------------------------------------------------

# Either level's check also takes another layout: make check-tile CHECK_INPUT_TILE=FILE.def
CHECK_INPUT_TILE ?= $(TILE_DIR)/3_3_place.odb
CHECK_INPUT_TOP  ?= $(TOP_DIR)/3_3_place.odb

check-tile: $(TILE_DIR)/3_3_place.odb flow/check_floorplan.tcl
	LEVEL=$(TILE) STAGE=check INPUT=$(CHECK_INPUT_TILE) SDC=$(TILE_SDC) BUILD_DIR=$(TILE_DIR) \
	  $(PNR) $(TILE_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl

check-top: $(TOP_DIR)/3_3_place.odb flow/check_floorplan.tcl
	LEVEL=$(TOP) STAGE=check INPUT=$(CHECK_INPUT_TOP) SDC=$(TOP_SDC) BUILD_DIR=$(TOP_DIR) \
	  $(PNR) $(TOP_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl

# Flow check on the last stage that each level reached. Either level also
# takes another layout or constraints: make flow-check-tile FLOW_CHECK_INPUT_TILE=FILE.odb
PENDING               ?= signoff/pending
FLOW_CHECK_INPUT_TILE ?= $(call last_stage,$(TILE_DIR)).odb
FLOW_CHECK_INPUT_TOP  ?= $(call last_stage,$(TOP_DIR)).odb
FLOW_CHECK_SDC_TILE   ?= $(TILE_SDC)
FLOW_CHECK_SDC_TOP    ?= $(TOP_SDC)

# The flow runs the main mode, and the check reads the others too
CHECK_MODES           := config shift

flow-check: flow-check-tile flow-check-top

# $(call flow_check,LEVEL_DIR,LEVEL,INPUT,SDC)
# A session for each further mode lists its untimed endpoints, and the
# main mode's session runs every check. All run before the verdict.
define flow_check
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  LEVEL=$(2) STAGE=flow_check CLOCK_TREE_BUILT=1 SIGNOFF_MODE=$$mode FLOW_CHECK_MODE_ONLY=1 PENDING=$(PENDING) \
	    INPUT=$(3) SDC=$(4) BUILD_DIR=$(1) $(PNR) $(1)/logs/flow_check_$$mode.log flow/check_flow.tcl || status=1; \
	done; \
	LEVEL=$(2) STAGE=flow_check CLOCK_TREE_BUILT=1 PENDING=$(PENDING) FLOW_CHECK_MODES="$(CHECK_MODES)" \
	  INPUT=$(3) FLOW_STAGE=$(notdir $(basename $(3))) SDC=$(4) BUILD_DIR=$(1) \
	  $(PNR) $(1)/logs/flow_check.log flow/check_flow.tcl || status=1; \
	exit $$status
endef

flow-check-tile: $(TILE_DIR)/final.gds
	$(call flow_check,$(TILE_DIR),$(TILE),$(FLOW_CHECK_INPUT_TILE),$(FLOW_CHECK_SDC_TILE))

flow-check-top: $(TOP_DIR)/final.gds
	$(call flow_check,$(TOP_DIR),$(TOP),$(FLOW_CHECK_INPUT_TOP),$(FLOW_CHECK_SDC_TOP))

# The break points cut every fabric loop; KEEP_BREAK_POINT=PATTERN keeps one
check-loops: $(TILE_DIR)/1_synth.v flow/check_loops.tcl
	NETLIST=$(TILE_DIR)/1_synth.v $(PNR) $(TILE_DIR)/logs/check_loops.log flow/check_loops.tcl
	@grep -E "^(PASS|FAIL)" $(TILE_DIR)/logs/check_loops.log

pictures: $(TILE_DIR)/$(TILE).png $(TOP_DIR)/$(TOP).png

$(TILE_DIR)/$(TILE).png: $(TILE_DIR)/6_1_fill.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$(TILE) DEF=$(TILE_DIR)/final.def PICTURE=$@ \
	  openroad -no_splash -exit flow/picture.tcl > $(TILE_DIR)/logs/picture.log 2>&1

$(TOP_DIR)/$(TOP).png: $(TOP_DIR)/6_1_fill.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$(TOP) DEF=$(TOP_DIR)/final.def PICTURE=$@ \
	  openroad -no_splash -exit flow/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

# The top's power feed points in its sign-off configuration, for its die
bumps: $(TOP_DIR)/2_1_floorplan.odb scripts/bumps.py
	python3 scripts/bumps.py $(TOP_DIR)/2_1_floorplan.def $(SIGNOFF_TOP)

# Small pictures for the documents, from the finished levels: the overview
# of each, then its placement, clock trees and supply grid. Display
# controls and highlights need the viewer up, hence -gui, offscreen.
doc-images: $(TILE_DIR)/final.def $(TOP_DIR)/final.def flow/picture.tcl flow/level_pictures.tcl
	@mkdir -p doc/images $(TILE_DIR)/logs $(TOP_DIR)/logs
	QT_QPA_PLATFORM=offscreen LEVEL=$(TILE) DEF=$(TILE_DIR)/final.def PICTURE=doc/images/$(TILE).png PICTURE_PIXELS=600 \
	  openroad -no_splash -exit flow/picture.tcl > $(TILE_DIR)/logs/doc_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LEVEL=$(TOP) DEF=$(TOP_DIR)/final.def PICTURE=doc/images/$(TOP).png PICTURE_PIXELS=560 \
	  openroad -no_splash -exit flow/picture.tcl > $(TOP_DIR)/logs/doc_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LEVEL=$(TILE) DEF=$(TILE_DIR)/final.def PICTURE_PREFIX=doc/images/$(TILE) PICTURE_PIXELS=640 \
	  openroad -gui -no_settings -no_splash -threads $(THREADS) -exit flow/level_pictures.tcl > $(TILE_DIR)/logs/doc_level_pictures.log 2>&1
	QT_QPA_PLATFORM=offscreen LEVEL=$(TOP) DEF=$(TOP_DIR)/final.def PICTURE_PREFIX=doc/images/$(TOP) PICTURE_PIXELS=640 \
	  openroad -gui -no_settings -no_splash -threads $(THREADS) -exit flow/level_pictures.tcl > $(TOP_DIR)/logs/doc_level_pictures.log 2>&1

# Levels, cells by level and insertion of each clock tree, on the final
# database of both levels with its extracted wires
.PHONY: clock-levels
clock-levels: $(TILE_DIR)/final.gds $(TOP_DIR)/final.gds flow/clock_levels.tcl
	LEVEL=$(TILE) STAGE=clock_levels CLOCK_TREE_BUILT=1 SIGNOFF_MODE=implementation INPUT=$(TILE_DIR)/6_1_fill.odb SDC=$(TILE_SDC) \
	  BUILD_DIR=$(TILE_DIR) SPEF=$(TILE_DIR)/final.spef $(PNR) $(TILE_DIR)/logs/clock_levels.log flow/clock_levels.tcl > /dev/null
	LEVEL=$(TOP) STAGE=clock_levels CLOCK_TREE_BUILT=1 SIGNOFF_MODE=user INPUT=$(TOP_DIR)/6_1_fill.odb SDC=$(TOP_SDC) \
	  BUILD_DIR=$(TOP_DIR) SPEF=$(TOP_DIR)/final.spef $(PNR) $(TOP_DIR)/logs/clock_levels.log flow/clock_levels.tcl > /dev/null
	@grep -h "^levels:" $(TILE_DIR)/logs/clock_levels.log $(TOP_DIR)/logs/clock_levels.log

# Worst path of each class by stage, at the slow corner
.PHONY: path-stages
path-stages: $(TILE_DIR)/final.gds $(TOP_DIR)/final.gds flow/path_stages.tcl
	LEVEL=$(TILE) STAGE=path_stages CORNER=SS CLOCK_TREE_BUILT=1 SIGNOFF_MODE=user INPUT=$(TILE_DIR)/6_1_fill.odb SDC=$(TILE_SDC) \
	  BUILD_DIR=$(TILE_DIR) SPEF=$(TILE_DIR)/final.spef $(PNR) $(TILE_DIR)/logs/path_stages.log flow/path_stages.tcl > /dev/null
	LEVEL=$(TOP) STAGE=path_stages CORNER=SS CLOCK_TREE_BUILT=1 SIGNOFF_MODE=user INPUT=$(TOP_DIR)/6_1_fill.odb SDC=$(TOP_SDC) \
	  BUILD_DIR=$(TOP_DIR) SPEF=$(TOP_DIR)/final.spef $(PNR) $(TOP_DIR)/logs/path_stages.log flow/path_stages.tcl > /dev/null
	@grep -h "^stages:" $(TILE_DIR)/logs/path_stages.log $(TOP_DIR)/logs/path_stages.log

# --------------------------------------------------------------------------
# Static drop maps
# --------------------------------------------------------------------------

# Both levels' drop at 1.25 times the virus power, from the top's sign-off
# run with power and ir. The tile's sign-off run gives no drop, so the
# solver runs on the routed tile here, with that run's instance power.
IR_TOP_RUN  ?= build/signoff/$(TOP)$(GRADE_SUFFIX)
IR_TILE_RUN ?= build/signoff/$(TILE)$(GRADE_SUFFIX)
IR_MAPS_DIR ?= $(BUILD_ROOT)/ir_maps

ir-maps: flow/ir_tile.tcl scripts/ir_maps.py
	@mkdir -p $(IR_MAPS_DIR)
	LEVEL=$(TILE) DEF=$(TILE_DIR)/final.def IR_POWER=$(IR_TILE_RUN)/power/instances.tsv \
	  IR_SETTINGS=$(IR_TOP_RUN)/ir/VDD.tcl IR_OUT=$(IR_MAPS_DIR) \
	  openroad -no_splash -threads $(THREADS) -exit flow/ir_tile.tcl > $(IR_MAPS_DIR)/ir_tile.log 2>&1
	python3 scripts/ir_maps.py --top-run $(IR_TOP_RUN) --tile-ir $(IR_MAPS_DIR) \
	  --tile-power $(IR_TILE_RUN)/power/instances.tsv --tile-lef $(TILE_DIR)/$(TILE).lef --out $(IR_MAPS_DIR) \
	  | tee $(IR_MAPS_DIR)/ir_maps.txt

# --------------------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------------------

# The whole array with the tiles' routed netlists, one session a mode and
# corner. Without an extracted SPEF of the top, or with
# FLAT_ESTIMATE_TOP=1, a first session estimates the top's nets.
FLAT_DIR          ?= $(BUILD_ROOT)/flat
FLAT_MODES        := user config shift
FLAT_CORNERS      := SS FF
FLAT_ESTIMATE_TOP ?=
FLAT_ENV           = TILE_DIR=$(TILE_DIR) TOP_DIR=$(TOP_DIR) BUILD_DIR=$(FLAT_DIR) FLAT_ESTIMATE_TOP=$(FLAT_ESTIMATE_TOP)

.PHONY: flat-timing
flat-timing: $(TILE_DIR)/final.gds $(TOP_DIR)/final.gds flow/flat_timing.tcl scripts/flat_timing.py
	@mkdir -p $(FLAT_DIR)/logs
	@status=0; \
	if [ ! -f $(TOP_DIR)/final.spef ] || [ "$(FLAT_ESTIMATE_TOP)" = 1 ]; then \
	  $(FLAT_ENV) FLAT_STEP=estimate CORNER=SS $(call timed,$(FLAT_DIR)/logs/flat_estimate) \
	    $(PNR) $(FLAT_DIR)/logs/flat_estimate.log flow/flat_timing.tcl > /dev/null || status=1; \
	fi; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(FLAT_ENV) SIGNOFF_MODE=$$mode CORNER=$$corner $(call timed,$(FLAT_DIR)/logs/flat_$${mode}_$${corner}) \
	      $(PNR) $(FLAT_DIR)/logs/flat_$${mode}_$${corner}.log flow/flat_timing.tcl > /dev/null || status=1; \
	  done; \
	done; \
	python3 scripts/flat_timing.py $(FLAT_DIR) || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# GDS, abstract, netlists, and per corner the SPEF and timing model, from
# each level's final database. The SDC of each mode is written as the
# sign-off reads it, with the port drivers.
VIEWS_DIR  ?= $(BUILD_ROOT)/views
VIEW_MODES := user config shift

.PHONY: views views-tile views-top

views: views-tile views-top
views-tile: $(VIEWS_DIR)/$(TILE)/SHA256SUMS
views-top: $(VIEWS_DIR)/$(TOP)/SHA256SUMS

# $(call level_views,LEVEL_DIR,LEVEL,SDC,MODEL_MODE)
# One session a corner and one a mode, then a list of sums of the views.
# The corner sessions write the timing models in MODEL_MODE: the tile's in
# the implementation mode, with both clocks running, as the top's layout
# and sign-off read them.
define level_views
	@rm -rf $(VIEWS_DIR)/$(2)
	@mkdir -p $(VIEWS_DIR)/$(2) $(1)/logs
	cp $(1)/final.gds $(VIEWS_DIR)/$(2)/$(2).gds
	@for corner in $(CORNERS); do \
	  LEVEL=$(2) STAGE=views_$$corner CORNER=$$corner SIGNOFF_MODE=$(4) TIMING_VIEW=1 CLOCK_TREE_BUILT=1 INPUT=$(1)/6_1_fill.odb SDC=$(3) \
	    BUILD_DIR=$(1) VIEWS_DIR=$(VIEWS_DIR)/$(2) $(PNR) $(1)/logs/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done
	@for mode in $(VIEW_MODES); do \
	  LEVEL=$(2) STAGE=views_$$mode SIGNOFF_MODE=$$mode VIEW_MODE=$$mode CLOCK_TREE_BUILT=1 INPUT=$(1)/6_1_fill.odb SDC=$(3) \
	    BUILD_DIR=$(1) VIEWS_DIR=$(VIEWS_DIR)/$(2) $(PNR) $(1)/logs/views_$$mode.log flow/views.tcl > /dev/null || exit 1; \
	done
	cd $(VIEWS_DIR)/$(2) && sha256sum $(2).gds $(2).lef $(2).v $(2).pg.v \
	  $(foreach corner,$(CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
	  $(foreach mode,$(VIEW_MODES),$(2)_$(mode).sdc) > SHA256SUMS
endef

$(VIEWS_DIR)/$(TILE)/SHA256SUMS: $(TILE_DIR)/final.gds flow/views.tcl flow/open.tcl $(TILE_SDC)
	$(call level_views,$(TILE_DIR),$(TILE),$(TILE_SDC),implementation)

$(VIEWS_DIR)/$(TOP)/SHA256SUMS: $(TOP_DIR)/final.gds flow/views.tcl flow/open.tcl $(TOP_SDC) $(TILE_VIEWS)
	$(call level_views,$(TOP_DIR),$(TOP),$(TOP_SDC),user)

# The small views (abstract, timing models, constraints) are committed for
# each grade under views/GRADE, and each whole sign-off run compares them
# with the ones just built ([[rebuilt]]). Netlists, parasitics and GDS stay
# out of the repository; the release record lists the GDS checksums.
GRADE_NAME      := $(if $(GRADE),$(GRADE),1050mhz)
COMMITTED_VIEWS := views/$(GRADE_NAME)
SMALL_VIEWS      = $(1).lef $(foreach corner,$(CORNERS),$(1)_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(1)_$(mode).sdc)

.PHONY: commit-views
commit-views: views
	@for level in $(TILE) $(TOP); do \
	  mkdir -p $(COMMITTED_VIEWS)/$$level; \
	  rm -f $(COMMITTED_VIEWS)/$$level/*; \
	  for view in $(call SMALL_VIEWS,$${level}); do cp $(VIEWS_DIR)/$$level/$$view $(COMMITTED_VIEWS)/$$level/ || exit 1; done; \
	  grep -E "$$level\.gds$$" $(VIEWS_DIR)/$$level/SHA256SUMS; \
	done

# --------------------------------------------------------------------------
# Route delay table
# --------------------------------------------------------------------------

# Delay of each launch, route, capture and clock stage that a route
# through the break points sums, from the routed tile and top and their
# extracted parasitics at SS and FF, as the grade's section of the
# route delay table
DELAY_DIR     ?= $(BUILD_ROOT)/delay_table
DELAY_CORNERS := SS FF
RUN           ?=

.PHONY: delay-table
delay-table: $(TILE_DIR)/final.gds $(TOP_DIR)/final.gds flow/delay_table.tcl flow/delay_table_top.tcl scripts/delay_table.py
	@mkdir -p $(DELAY_DIR)/logs
	@for corner in $(DELAY_CORNERS); do \
	  LEVEL=$(TILE) STAGE=delay_table_$$corner CORNER=$$corner CLOCK_TREE_BUILT=1 SIGNOFF_MODE=user \
	    INPUT=$(TILE_DIR)/6_1_fill.odb SDC=$(TILE_SDC) BUILD_DIR=$(TILE_DIR) SPEF=$(TILE_DIR)/final.spef \
	    DELAY_TABLE=$(DELAY_DIR)/delay_table_$$corner.tsv \
	    $(PNR) $(DELAY_DIR)/logs/delay_table_$$corner.log flow/delay_table.tcl > /dev/null || exit 1; \
	  LEVEL=$(TOP) STAGE=delay_table_top_$$corner CORNER=$$corner CLOCK_TREE_BUILT=1 SIGNOFF_MODE=user \
	    INPUT=$(TOP_DIR)/6_1_fill.odb SDC=$(TOP_SDC) BUILD_DIR=$(TOP_DIR) SPEF=$(TOP_DIR)/final.spef \
	    DELAY_TABLE=$(DELAY_DIR)/delay_table_top_$$corner.tsv \
	    $(PNR) $(DELAY_DIR)/logs/delay_table_top_$$corner.log flow/delay_table_top.tcl > /dev/null || exit 1; \
	done
	python3 scripts/delay_table.py --tables $(DELAY_DIR) --out doc/delay_table.rst --run "$(RUN)" \
	  --grade $(GRADE_NAME) --period-ns $(PERIOD_NS)

# The table's worked example against flat timing of one such route, after
# make delay-table on the same layouts
.PHONY: delay-check
delay-check: $(TILE_DIR)/final.gds $(TOP_DIR)/final.gds flow/delay_check.tcl scripts/delay_table.py
	@mkdir -p $(DELAY_DIR)/logs
	@for corner in $(DELAY_CORNERS); do \
	  TILE_DIR=$(TILE_DIR) TOP_DIR=$(TOP_DIR) CORNER=$$corner SIGNOFF_MODE=user \
	    DELAY_CHECK=$(DELAY_DIR)/delay_check_$$corner.tsv \
	    $(PNR) $(DELAY_DIR)/logs/delay_check_$$corner.log flow/delay_check.tcl > /dev/null || exit 1; \
	done
	python3 scripts/delay_table.py --tables $(DELAY_DIR) --check --grade $(GRADE_NAME) --period-ns $(PERIOD_NS)

# --------------------------------------------------------------------------
# Port timing
# --------------------------------------------------------------------------

# Clock insertion, setup and hold, clock-to-output and paths through the
# block, read from the top's timing models at SS and FF, as a table for
# the integration notes
.PHONY: port-timing
port-timing: $(VIEWS_DIR)/$(TOP)/SHA256SUMS scripts/port_timing.py
	python3 scripts/port_timing.py --views $(VIEWS_DIR)/$(TOP) --out doc/port_timing.rst --run "$(RUN)"

# --------------------------------------------------------------------------
# Idle power
# --------------------------------------------------------------------------

# Cell power of the eight tiles and the top over the idle and the virus
# windows, each from its own run on the routed netlists, with the engine,
# corner and extracted parasitics of the sign-off's power check. The
# sign-off runs of both levels must be of the layouts in the build.
POWER_DIR   ?= $(BUILD_ROOT)/power
SIGNOFF_DIR ?= build/signoff
POWER_TILES := 0 1 2 3 4 5 6 7
POWER_RUNS_TILE = $(foreach window,idle virus,$(foreach tile,$(POWER_TILES),$(window)_u_tile_$(tile) u_tile_$(tile) $(POWER_DIR)/$(window)_u_tile_$(tile).saif))
POWER_RUNS_TOP  = $(foreach window,idle virus,$(window)_top dut $(POWER_DIR)/$(window)_top.saif)

.PHONY: idle-power
idle-power: $(VIEWS_DIR)/$(TILE)/SHA256SUMS $(VIEWS_DIR)/$(TOP)/SHA256SUMS flow/power.tcl scripts/array_power.py tools/activity.sh tb/power_window.sv
	@mkdir -p $(POWER_DIR)/logs
	TILE_NETLIST=$(TILE_DIR)/final.v TOP_NETLIST=$(TOP_DIR)/final.v \
	  tools/activity.sh workload virus_start_ns virus_end_ns $(POWER_DIR)/activity
	TILE_NETLIST=$(TILE_DIR)/final.v TOP_NETLIST=$(TOP_DIR)/final.v \
	  tools/activity.sh idle idle_start_ns idle_end_ns $(POWER_DIR)/activity
	python3 scripts/array_power.py split --signoff $(SIGNOFF_DIR) --grade-suffix "$(GRADE_SUFFIX)" --build $(BUILD_ROOT) --out $(POWER_DIR) \
	  virus $(POWER_DIR)/activity/workload.saif idle $(POWER_DIR)/activity/idle.saif
	@status=0; \
	LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) POWER_OUT=$(POWER_DIR) SPEF=$$(cat $(POWER_DIR)/$(TILE).spef_path) \
	  SDC=$(VIEWS_DIR)/$(TILE)/$(TILE)_user.sdc POWER_RUNS="$(POWER_RUNS_TILE)" \
	  openroad -no_splash -threads $(THREADS) -exit flow/power.tcl > $(POWER_DIR)/logs/power_tile.log 2>&1 & tile=$$!; \
	LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) POWER_OUT=$(POWER_DIR) SPEF=$$(cat $(POWER_DIR)/$(TOP).spef_path) \
	  SDC=$(VIEWS_DIR)/$(TOP)/$(TOP)_user.sdc POWER_RUNS="$(POWER_RUNS_TOP)" POWER_MACRO_LIBS=$(POWER_DIR)/$(TILE)_TT.lib \
	  openroad -no_splash -threads $(THREADS) -exit flow/power.tcl > $(POWER_DIR)/logs/power_top.log 2>&1 || status=1; \
	wait $$tile || status=1; \
	grep -h "^POWER" $(POWER_DIR)/logs/power_tile.log $(POWER_DIR)/logs/power_top.log; \
	[ $$status = 0 ] || { grep -h "^Error" $(POWER_DIR)/logs/power_*.log; exit 1; }
	python3 scripts/array_power.py report --activity $(POWER_DIR)/activity --out $(POWER_DIR)

# --------------------------------------------------------------------------
# Scan shift and four-state runs
# --------------------------------------------------------------------------

.PHONY: scan-shift four-state

# Every chain of both routed netlists flushed in shift mode
scan-shift: $(TILE_DIR)/final.gds $(TOP_DIR)/final.gds
	SCAN_BUILD=$(BUILD_ROOT)/scan_shift TILE_NETLIST=$(TILE_DIR)/final.v TOP_NETLIST=$(TOP_DIR)/final.v \
	  tools/scan_shift.sh tile top

# The testbench runs in four states, on the RTL and on both routed netlists
four-state: $(TILE_DIR)/final.gds $(TOP_DIR)/final.gds
	TB_BUILD=$(BUILD_ROOT)/tb/poppy JOBS=4 tools/bench_poppy.sh
	TB_BUILD=$(BUILD_ROOT)/tb/poppy_netlist JOBS=4 NETLIST=1 \
	  TILE_NETLIST=$(TILE_DIR)/final.v TOP_NETLIST=$(TOP_DIR)/final.v tools/bench_poppy.sh

clean-tile:
	rm -rf $(TILE_DIR)

clean-top:
	rm -rf $(TOP_DIR)

FORCE:

# --------------------------------------------------------------------------
# Landing checks
# --------------------------------------------------------------------------

.PHONY: check
check:
	python3 scripts/check.py

# Every level from a clean build to GDS, then the sign-off command on each,
# the tile first because the top's level check reads its run. Outside CI.
# SIGNOFF_ARGS=--record writes a grade's figures into runs/signoff.csv, as
# its first whole run must.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: flow views
	@status=0; \
	signoff run $(SIGNOFF_TILE) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(SIGNOFF_TOP) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) idle-power || status=1; \
	$(MAKE) ir-maps || status=1; \
	exit $$status
