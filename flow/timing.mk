# Timing reports of the routed block

TIMING_DIR := $(VIEWS_DIR)/timing
# The spec sessions time the functional mode at the specification's 1.25 ns
TIMING_SESSIONS := func_SS func_FF shift_SS shift_FF spec_SS spec_FF
TIMING_ROWS := $(TIMING_SESSIONS:%=$(TIMING_DIR)/%.row)
TIMING_SUMMARY := $(TIMING_DIR)/summary.txt

TIMING_SDC_func := $(SDC_FUNC)
TIMING_SDC_shift := $(SDC_SHIFT)
TIMING_SDC_spec := $(SDC_FUNC)

.PHONY: timing_reports

timing_reports: $(TIMING_SUMMARY)
views: $(TIMING_SUMMARY)

# One session for each mode and corner, named MODE_CORNER, on the
# parasitics of that corner's hand-off view
timing_corner = $(word 2,$(subst _, ,$(1)))
timing_spef = $(VIEWS_DIR)/$(TOP)_$(if $(filter SS,$(call timing_corner,$(1))),ss,ff).spef

.SECONDEXPANSION:
$(TIMING_ROWS): $(TIMING_DIR)/%.row: $(PNR_DIR)/11_final.odb $$(call timing_spef,$$*) flow/timing_reports.tcl flow/setup.tcl $(SDC) /opt/signoff/sdc.tcl
	@mkdir -p $(@D)
	@echo "timing: $* from $(PNR_DIR)/11_final.odb"
	$(call pnr_run,flow/timing_reports.tcl,$(TIMING_DIR)/$*.log)
	@grep "^timing: $* " $(TIMING_DIR)/$*.log

$(TIMING_ROWS): PNR_ENV += TIMING_DIR=$(abspath $(TIMING_DIR)) \
  TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(call timing_corner,$*) \
  TIMING_SDC=$(TIMING_SDC_$(word 1,$(subst _, ,$*))) TIMING_SPEF=$(abspath $(call timing_spef,$*)) \
  $(if $(filter spec_%,$*),SPEC_CLK_PERIOD=1250)

# Gather the rows into one table
$(TIMING_SUMMARY): $(TIMING_ROWS)
	@printf "%-6s %-6s %10s %10s %8s %10s %10s %8s\n" mode corner "setup ps" "tns ps" failing "hold ps" "tns ps" failing > $@
	@cat $(TIMING_ROWS) >> $@
	@cat $@
