# WESTPORT-CLC build

BUILD ?= build/westport_clc
THREADS ?= 4

# Leave empty to build the depth that the RTL sets
CONFLICT_DEPTH ?=

# Patch the base layout in metal (patch) or lay out the whole netlist (full)
LAYOUT ?= full

TOP := westport_clc
RTL := rtl/clc_pkg.sv $(filter-out rtl/clc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC := $(sort $(wildcard constraints/*.sdc))

# ASAP7 slow corner in three threshold flavours, register files last
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_SS := $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
  $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_HIER_NETLIST := $(SYNTH_DIR)/$(TOP).hier.v

.PHONY: all synth cells spare_report FORCE
.DELETE_ON_ERROR:

all: synth

synth: $(SYNTH_NETLIST)

# Checks of every landing: function, synthesis, placement, equivalence and
# early sign-off
ci:
	@BUILD=$(BUILD) THREADS=$(THREADS) scripts/ci.sh

# Full sign-off from a clean build: synthesis, layout to GDS and views, the
# sign-off command, and the project's own checks. The synthesized netlist is
# the sign-off's own input, which a patched layout does not build on.
SIGNOFF_CONFIG := signoff/westport_clc.toml
SIGNOFF_FLAGS ?=

# The register files' Liberty without the kit's energy tables, so that the
# sign-off power holds the specification's figures for them alone
MACRO_VIEWS := $(BUILD)/macros/fakeregfile_128x64.lib $(BUILD)/macros/fakeregfile_64x64.lib

macro_views: $(MACRO_VIEWS)

$(BUILD)/macros/%.lib: scripts/macro_power_view.py
	python3 scripts/macro_power_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

signoff: $(SYNTH_NETLIST) $(if $(filter patch,$(LAYOUT)),netlist_change) views ir $(MACRO_VIEWS)
	python3 scripts/power_sources.py $(BUILD)/pnr $(BUILD)/pnr/power_sources.toml
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks BUILD=$(BUILD) || status=1; \
	exit $$status

# The README's small picture of the routed layout, made from the final DEF
doc/layout.png: $(BUILD)/pnr/11_final.odb $(BUILD)/pnr/7_place.odb scripts/layout_picture.py
	python3 scripts/layout_picture.py $(BUILD)/pnr/11_final.def $@ --width 800 --bumps $(BUILD)/pnr/bumps.txt \
	  $(foreach lef,$(foreach flavour,R L SL,asap7sc7p5t_28_$(flavour)_1x_220121a) fakeregfile_128x64 fakeregfile_64x64,\
	  --lef $(PLATFORM_DIR)/lef/$(lef).lef)

# The integration notes' map of the spare cell groups
doc/spares.png: $(BUILD)/pnr/11_final.odb $(BUILD)/pnr/7_place.odb scripts/layout_picture.py
	python3 scripts/layout_picture.py $(BUILD)/pnr/11_final.def $@ --width 1600 --spares --bumps $(BUILD)/pnr/bumps.txt \
	  $(if $(filter patch,$(LAYOUT)),--used $(ECO_CHANGE)) \
	  $(foreach lef,$(foreach flavour,R L SL,asap7sc7p5t_28_$(flavour)_1x_220121a) fakeregfile_128x64 fakeregfile_64x64,\
	  --lef $(PLATFORM_DIR)/lef/$(lef).lef)

# The spare cells that a change took, and what the groups nearest the plane
# selector's registers of level, depth and choice have left
SPARES_NEAR := u_plane_select\.(level|depth|plane_order|plane_chosen)\[

spare_report: $(BUILD)/pnr/11_final.odb scripts/spare_report.py
	@python3 scripts/spare_report.py $(BUILD)/pnr/11_final.def --near '$(SPARES_NEAR)' --groups 8 --group select

# Drop maps of both rails at 1.25 times the workload's power, and the grid
# plan's table of worst points, from a sign-off run. IR_RUN_NAME says in the
# table which run that was.
IR_RUN ?= build/signoff/westport_clc
IR_RUN_NAME ?=

ir_maps:
	python3 scripts/ir_map.py $(IR_RUN) --out doc --table doc/power_grid.rst \
	  --supply 0.7 --factor 1.25 --limit-mv 21 $(if $(IR_RUN_NAME),--run-name "$(IR_RUN_NAME)")

# Count cells by unit and hold the SLVT share to 35%
cells: $(SYNTH_HIER_NETLIST)
	@python3 scripts/count_cells.py $(SYNTH_HIER_NETLIST) --top $(TOP) --max-slvt 35 --liberty $(LIB_SS)

# A stage reruns when the content of its inputs changes, not their dates.
# $(call content_stamp,STAMP,FILES,WORDS) writes the hash of the files and
# of the words (settings, tool versions) into STAMP, and rewrites STAMP only
# when that hash differs. A stage takes its stamp as prerequisite, and the
# stamp takes FORCE and the built files among its inputs, so that make looks
# at their content on every run after building them.
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@echo '$(3)' >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

FORCE:

-include flow/base.mk
-include tools/*.mk
-include flow/flow.mk
-include flow/timing.mk
-include murphi/model.mk
-include scripts/checks.mk
