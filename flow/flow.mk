# Layout stages

PNR_DIR := $(BUILD)/pnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(SDC_FUNC)
PNR_COMMON := flow/setup.tcl flow/scan_select.tcl $(SDC) /opt/signoff/sdc.tcl

ifndef pnr_run
$(error flow/flow.mk takes the router's command line from tools/, which is missing)
endif

PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) FLOW_DIR=$(CURDIR)/flow \
  THREADS=$(THREADS) NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC)

.PHONY: floorplan place place_checks layout_pictures ir check_floorplan

floorplan: $(PNR_DIR)/6_pdn.odb
place: $(PNR_DIR)/7_place.odb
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

$(eval $(call pnr_stage,1_floorplan,floorplan.tcl,$(PNR_NETLIST)))
$(eval $(call pnr_stage,2_scan,scan_swap.tcl,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_macros,macros.tcl,$(PNR_DIR)/2_scan.odb))
$(eval $(call pnr_stage,4_pins,pins.tcl,$(PNR_DIR)/3_macros.odb))
$(eval $(call pnr_stage,5_taps,tapcells.tcl,$(PNR_DIR)/4_pins.odb))
$(eval $(call pnr_stage,6_pdn,pdn.tcl,$(PNR_DIR)/5_taps.odb))
$(eval $(call pnr_stage,7_place,place.tcl scan_stitch.tcl,$(PNR_DIR)/6_pdn.odb))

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
