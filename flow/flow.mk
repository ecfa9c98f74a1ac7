# Layout stages

PNR_DIR := $(BUILD)/pnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(SDC_FUNC)
PNR_COMMON := flow/setup.tcl flow/scan_select.tcl $(SDC) /opt/signoff/sdc.tcl

ifndef pnr_run
$(error flow/flow.mk takes the router's command line from tools/, which is missing)
endif

VIEWS_DIR := $(BUILD)/views
GDS := $(VIEWS_DIR)/$(TOP).gds
VIEWS := $(GDS) $(addprefix $(VIEWS_DIR)/$(TOP),.lef _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib .v _ss.spef _ff.spef \
  _func.sdc _shift.sdc .odb .def)

PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) FLOW_DIR=$(CURDIR)/flow FAMILY_STAGE=$(FAMILY_STAGE) FAMILY_SLACK=$(FAMILY_SLACK) \
  THREADS=$(THREADS) NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) SHIFT_SDC_FILE=$(SDC_SHIFT) $(VIEWS_ENV) \
  BASE_DB=$(CURDIR)/$(BASE_DB) ECO_CHANGE=$(ECO_CHANGE) FINAL_FROM=$(FINAL_FROM)

.PHONY: path_families floorplan place place_checks layout_pictures ir check_floorplan cts route eco final gds views check_views \
  model_compare

floorplan: $(PNR_DIR)/6_pdn.odb
place: $(PNR_DIR)/7_place.odb
cts: $(PNR_DIR)/8_cts.odb
route: $(PNR_DIR)/10_drt.odb
eco: $(PNR_DIR)/10_eco.odb
final: $(PNR_DIR)/11_final.odb $(PNR_DIR)/11_final.png $(if $(filter full,$(LAYOUT)),$(PNR_DIR)/9_grt_congestion.png)
gds: $(GDS)
views: $(VIEWS)
layout_pictures: $(PNR_DIR)/7_place.png $(PNR_DIR)/7_place_congestion.png
ir: $(PNR_DIR)/ir.rpt

# $(call pnr_stage,STAGE,SCRIPTS,INPUTS) makes STAGE.odb and STAGE.def from
# the first script, and reruns it when a script or an input changes.
define pnr_stage
$(PNR_DIR)/$(1).sha256: $(3) FORCE
	$$(call content_stamp,$$@,$(addprefix flow/,$(2)) $(3) $(PNR_COMMON),$$(PNR_VERSION) threads=$$(THREADS))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha256
	@echo "layout: $(1)"
	$$(call pnr_run,flow/$(firstword $(2)),$(PNR_DIR)/$(1).log)
endef

# The layout is either a metal-only change on a released layout
# (LAYOUT=patch), or a new layout of the whole netlist from the floorplan
# on (LAYOUT=full), which a revision of all layers takes.
ROUTE_THREADS ?= 8

ifeq ($(LAYOUT),patch)
# A change in metal and via layers alone starts from the routed base layout
# (flow/base.mk). The patch stage takes spares and reconnects pins as the
# change file says and routes the changed nets again. The base's floorplan,
# placement, scan chains and bumps serve the checks unchanged.
ECO_CHANGE ?=
ifeq ($(ECO_CHANGE),)
$(error LAYOUT=patch takes the change file as ECO_CHANGE)
endif
BASE_FILES := 7_place.odb 7_place.def 1_floorplan.def 5_taps.def 7_spares.def scan_chains.txt bumps.txt spares.txt

# The checks and the drop estimate that read the placement read these
# files beside it, so they come with it
$(PNR_DIR)/7_place.odb: $(BASE_DIR)/base.pass
	@mkdir -p $(@D)
	@cp $(addprefix $(BASE_PNR)/,$(BASE_FILES)) $(@D)

$(eval $(call pnr_stage,11_patch,eco_function.tcl corners.tcl,$(BASE_DIR)/base.pass $(ECO_CHANGE) $(ROUTER_HOOK_FILES)))
$(PNR_DIR)/11_patch.sha256 $(PNR_DIR)/11_patch.odb: private override THREADS = $(ROUTE_THREADS)

$(eval $(call pnr_stage,11_final,final.tcl corners.tcl,$(PNR_DIR)/11_patch.odb))
FINAL_FROM := 11_patch
else ifeq ($(LAYOUT),full)
$(eval $(call pnr_stage,1_floorplan,floorplan.tcl,$(PNR_NETLIST)))
$(eval $(call pnr_stage,2_scan,scan_swap.tcl,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_macros,macros.tcl,$(PNR_DIR)/2_scan.odb))
$(eval $(call pnr_stage,4_pins,pins.tcl,$(PNR_DIR)/3_macros.odb))
$(eval $(call pnr_stage,5_taps,tapcells.tcl,$(PNR_DIR)/4_pins.odb))
$(eval $(call pnr_stage,6_pdn,pdn.tcl,$(PNR_DIR)/5_taps.odb))
$(eval $(call pnr_stage,7_global,place_global.tcl scan_stitch.tcl,$(PNR_DIR)/6_pdn.odb))
$(eval $(call pnr_stage,7_spares,spares.tcl,$(PNR_DIR)/7_global.odb))
$(eval $(call pnr_stage,7_place,place.tcl,$(PNR_DIR)/7_spares.odb))

# Stages behind the clock tree read both corners, and some call the router's
# own commands through its hooks
$(eval $(call pnr_stage,8_cts,cts.tcl corners.tcl,$(PNR_DIR)/7_place.odb $(ROUTER_HOOK_FILES)))
$(eval $(call pnr_stage,9_grt,grt.tcl corners.tcl,$(PNR_DIR)/8_cts.odb $(ROUTER_HOOK_FILES)))
$(eval $(call pnr_stage,10_drt,drt.tcl corners.tcl,$(PNR_DIR)/9_grt.odb $(ROUTER_HOOK_FILES)))

# Repair timing on the routed database and route the changed nets again
$(eval $(call pnr_stage,10_eco,eco.tcl corners.tcl,$(PNR_DIR)/10_drt.odb $(PNR_DIR)/10_drt.spef $(ROUTER_HOOK_FILES)))

# Detailed routing takes more threads than the other stages, and only the
# stamps and sessions of the routing stages get them
$(PNR_DIR)/10_drt.sha256 $(PNR_DIR)/10_drt.odb $(PNR_DIR)/10_eco.sha256 $(PNR_DIR)/10_eco.odb: private override THREADS = $(ROUTE_THREADS)

$(eval $(call pnr_stage,11_final,final.tcl corners.tcl,$(PNR_DIR)/10_eco.odb))
FINAL_FROM := 10_eco
else
$(error LAYOUT is patch or full, not $(LAYOUT))
endif

# Stop on an illegal macro or cell, an unconnected supply, an untimed
# endpoint, or a constraint that named nothing in any stage
place_checks: $(PNR_DIR)/7_place.odb
	$(call pnr_run,flow/place_checks.tcl,$(PNR_DIR)/place_checks.log)
	@if grep -H "not found" $(PNR_DIR)/[1-7]_*.log; then echo "place checks: a constraint names nothing"; exit 1; fi
	@tail -1 $(PNR_DIR)/place_checks.log

# Static IR drop of both rails at the placement, from the bump landings
$(PNR_DIR)/ir.sha256: $(PNR_DIR)/7_place.odb FORCE
	$(call content_stamp,$@,flow/ir.tcl $(PNR_DIR)/7_place.odb $(PNR_DIR)/bumps.txt $(PNR_COMMON),$(PNR_VERSION))

$(PNR_DIR)/ir.rpt: $(PNR_DIR)/ir.sha256
	@echo "layout: IR drop at placement"
	$(call pnr_run,flow/ir.tcl,$(PNR_DIR)/ir.log)
	@grep -E "^Net|Total power|Worstcase IR drop|Percentage drop" $(PNR_DIR)/ir.log | tee $@

# Pictures of the placed layout and of its congestion
PICTURE_ENV = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_STAGE=7_place

$(PNR_DIR)/7_place.png: $(PNR_DIR)/7_place.odb flow/picture.tcl
	@echo "layout: picture of 7_place"
	@cd $(PNR_DIR) && $(PICTURE_ENV) openroad -no_init -no_splash -exit $(CURDIR)/flow/picture.tcl \
	  > 7_place_picture.log 2>&1 || { tail -20 7_place_picture.log; exit 1; }

$(PNR_DIR)/7_place_congestion.png: $(PNR_DIR)/7_place.odb flow/congestion.tcl scripts/heatmap_png.py
	@echo "layout: congestion map of 7_place"
	@cd $(PNR_DIR) && $(PICTURE_ENV) openroad -no_init -no_splash -gui -threads $(THREADS) -exit \
	  $(CURDIR)/flow/congestion.tcl > 7_place_congestion.log 2>&1 || { tail -20 7_place_congestion.log; exit 1; }
	@python3 scripts/heatmap_png.py $(PNR_DIR)/7_place_congestion.csv $@ --def $(PNR_DIR)/7_place.def --scale 4

# Hold the placed design to the floorplan and scan targets
check_floorplan: $(PNR_DIR)/7_place.odb
	python3 scripts/check_floorplan.py $(PNR_DIR)

# Pictures of the routed layout, small for the README, and of the congestion
# at global routing
$(PNR_DIR)/11_final.png: $(PNR_DIR)/11_final.odb flow/routed_picture.tcl
	@echo "layout: picture of 11_final"
	@cd $(PNR_DIR) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit \
	  $(CURDIR)/flow/routed_picture.tcl > 11_final_picture.log 2>&1 || { tail -20 11_final_picture.log; exit 1; }

$(PNR_DIR)/9_grt_congestion.png: $(PNR_DIR)/9_grt.odb flow/congestion.tcl scripts/heatmap_png.py
	@echo "layout: congestion map of 9_grt"
	@cd $(PNR_DIR) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_STAGE=9_grt \
	  openroad -no_init -no_splash -gui -threads $(THREADS) -exit \
	  $(CURDIR)/flow/congestion.tcl > 9_grt_congestion.log 2>&1 || { tail -20 9_grt_congestion.log; exit 1; }
	@python3 scripts/heatmap_png.py $(PNR_DIR)/9_grt_congestion.csv $@ --def $(PNR_DIR)/9_grt.def --scale 4

# GDS streamed from the final DEF, which keeps the signal vias. The register
# files have no layout in the kit and stay empty cells.
$(GDS): $(PNR_DIR)/11_final.odb scripts/def_to_gds.py
	@mkdir -p $(@D)
	@echo "layout: GDS of 11_final"
	@python3 scripts/def_to_gds.py $(PNR_DIR)/11_final.def $@ --top $(TOP) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  $(foreach flavour,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --allow-empty 'fakeregfile_.*' > $(VIEWS_DIR)/gds.log 2>&1 || { cat $(VIEWS_DIR)/gds.log; exit 1; }
	@tail -2 $(VIEWS_DIR)/gds.log

# Abstract and constraints from the final database, then each corner's
# parasitics and functional timing model in a session of its own, and each
# corner's scan shift model on those parasitics in another
VIEWS_ENV = VIEWS_DIR=$(abspath $(VIEWS_DIR)) MODEL_CORNER=$(MODEL_CORNER) MODEL_MODE=$(MODEL_MODE)

$(addprefix $(VIEWS_DIR)/$(TOP),.lef _func.sdc _shift.sdc) &: $(PNR_DIR)/11_final.odb flow/views.tcl flow/corners.tcl $(SDC)
	@mkdir -p $(VIEWS_DIR)
	@echo "views: abstract and constraints"
	$(call pnr_run,flow/views.tcl,$(VIEWS_DIR)/views.log)

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/$(TOP)_func.sdc flow/timing_model.tcl flow/setup.tcl
	@echo "views: parasitics and timing model at $*"
	$(call pnr_run,flow/timing_model.tcl,$(VIEWS_DIR)/timing_model_$*.log)

# The shorter stem makes this rule win over the one above for shift models
$(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEWS_DIR)/$(TOP)_shift.sdc $(VIEWS_DIR)/$(TOP)_%.spef flow/timing_model.tcl flow/setup.tcl
	@echo "views: scan shift timing model at $*"
	$(call pnr_run,flow/timing_model.tcl,$(VIEWS_DIR)/timing_model_shift_$*.log)

$(VIEWS_DIR)/$(TOP)_ss.% $(VIEWS_DIR)/$(TOP)_shift_ss.lib: MODEL_CORNER = SS
$(VIEWS_DIR)/$(TOP)_ff.% $(VIEWS_DIR)/$(TOP)_shift_ff.lib: MODEL_CORNER = FF
$(VIEWS_DIR)/$(TOP)_ss.% $(VIEWS_DIR)/$(TOP)_ff.%: MODEL_MODE = func
$(VIEWS_DIR)/$(TOP)_shift_ss.lib $(VIEWS_DIR)/$(TOP)_shift_ff.lib: MODEL_MODE = shift

$(VIEWS_DIR)/$(TOP).v: $(PNR_DIR)/11_final.odb
	@cp $(PNR_DIR)/$(TOP).v $@

# The routed database itself, with its DEF for tools that can't read it
$(VIEWS_DIR)/$(TOP).odb: $(PNR_DIR)/11_final.odb
	@cp $< $@

$(VIEWS_DIR)/$(TOP).def: $(PNR_DIR)/11_final.odb
	@cp $(PNR_DIR)/11_final.def $@

# Hold the abstract's pins to the pin plan and the timing models' ports to
# the port budgets of their mode
check_views: $(addprefix $(VIEWS_DIR)/$(TOP),.lef _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib) scripts/check_views.py
	@python3 scripts/check_views.py --lef $(VIEWS_DIR)/$(TOP).lef \
	  --liberty $(VIEWS_DIR)/$(TOP)_ss.lib --liberty $(VIEWS_DIR)/$(TOP)_ff.lib \
	  --shift-liberty $(VIEWS_DIR)/$(TOP)_shift_ss.lib --shift-liberty $(VIEWS_DIR)/$(TOP)_shift_ff.lib

# Time the routed block and each timing model in a top of its own on the
# same ports, in both modes at both corners, and fail where a slack differs
# by more than MODEL_TOLERANCE ps
MODEL_COMPARE_DIR := $(VIEWS_DIR)/model_compare
MODEL_COMPARE_SESSIONS := func_SS func_FF shift_SS shift_FF
MODEL_TOLERANCE ?= 1.0

# One session for each side, mode and corner, named SIDE_MODE_CORNER
$(MODEL_COMPARE_DIR)/%.txt: $(PNR_DIR)/11_final.odb $(filter %.lib %.spef %.sdc,$(VIEWS)) scripts/model_compare.tcl flow/setup.tcl
	@mkdir -p $(@D)
	@echo "views: port timing of $*"
	$(call pnr_run,scripts/model_compare.tcl,$(MODEL_COMPARE_DIR)/$*.log)
	@tail -1 $(MODEL_COMPARE_DIR)/$*.log

compare_word = $(word $(1),$(subst _, ,$*))
compare_corner = $(if $(filter SS,$(call compare_word,3)),ss,ff)
$(MODEL_COMPARE_DIR)/%.txt: PNR_ENV += COMPARE_DIR=$(abspath $(MODEL_COMPARE_DIR)) \
  COMPARE_SIDE=$(call compare_word,1) COMPARE_MODE=$(call compare_word,2) COMPARE_CORNER=$(call compare_word,3) \
  COMPARE_SDC=$(abspath $(PNR_DIR))/timing_model_$(call compare_word,2).sdc \
  COMPARE_SPEF=$(abspath $(VIEWS_DIR))/$(TOP)_$(compare_corner).spef \
  COMPARE_LIBERTY=$(abspath $(VIEWS_DIR))/$(TOP)_$(if $(filter shift,$(call compare_word,2)),shift_)$(compare_corner).lib

model_compare: $(foreach side,block model,$(MODEL_COMPARE_SESSIONS:%=$(MODEL_COMPARE_DIR)/$(side)_%.txt)) scripts/model_compare.py
	@python3 scripts/model_compare.py $(MODEL_COMPARE_DIR) $(MODEL_COMPARE_SESSIONS) --tolerance $(MODEL_TOLERANCE) \
	  --report $(VIEWS_DIR)/model_compare.rpt

# Setup paths of a placed stage below FAMILY_SLACK ps, grouped into families by the units and
# registers that they start and end at: make path_families FAMILY_STAGE=7_place
FAMILY_STAGE ?= 7_place
FAMILY_SLACK ?= 0

path_families: $(PNR_DIR)/$(FAMILY_STAGE).odb flow/path_families.tcl scripts/path_families.py
	@echo "layout: failing path families of $(FAMILY_STAGE)"
	$(call pnr_run,flow/path_families.tcl,$(PNR_DIR)/$(FAMILY_STAGE)_families.log)
	@python3 scripts/path_families.py $(PNR_DIR)/$(FAMILY_STAGE)_failing.rpt | tee $(PNR_DIR)/$(FAMILY_STAGE)_families.txt
