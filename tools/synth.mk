# Synthesis and equivalence rules

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

comma := ,
empty :=
space := $(empty) $(empty)
TOOL_VERSIONS := $(shell $(GATESYN) --version) $(shell $(EQCHECK) --version)
SYNTH_PARAMETERS := $(if $(CONFLICT_DEPTH),CONFLICT_DEPTH=$(CONFLICT_DEPTH))
EQCHECK_DIR := $(BUILD)/eqcheck

.PHONY: equivalence equivalence_layout

# Prove the synthesized netlist equal to the RTL
equivalence: $(EQCHECK_DIR)/synth.pass

# Prove the placed netlist with its scan chains, by default that of 7_place
equivalence_layout: $(EQCHECK_DIR)/layout.pass

# Synthesize at the slow corner
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(RTL) $(SDC) tools/synth.tcl /opt/signoff/sdc.tcl $(LIB_SS),$(TOOL_VERSIONS) $(SYNTH_PARAMETERS))

$(SYNTH_NETLIST) $(SYNTH_HIER_NETLIST) &: $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(TOP) $(SYNTH_PARAMETERS), log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	@$(GATESYN) tools/synth.tcl out=$(SYNTH_DIR) threads=$(THREADS) sdc=$(SDC_FUNC) top=$(TOP) \
	  files=$(subst $(space),$(comma),$(RTL)) libs=$(subst $(space),$(comma),$(strip $(LIB_SS))) \
	  $(addprefix parameter=,$(SYNTH_PARAMETERS)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|FLOW-046|Warning|PROOF-001" $(SYNTH_DIR)/synth.log || true

# Synthesize again with the register policy free, which drops every
# register that is constant from reset on, and fail on any that it drops
CONSTANT_DIR := $(BUILD)/synth_free

$(CONSTANT_DIR)/registers.tsv: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	@echo "constant registers: synthesis with the register policy free, log in $(@D)/synth.log"
	@$(GATESYN) tools/synth.tcl out=$(@D) policy=free threads=$(THREADS) sdc=$(SDC_FUNC) top=$(TOP) \
	  files=$(subst $(space),$(comma),$(RTL)) libs=$(subst $(space),$(comma),$(strip $(LIB_SS))) \
	  $(addprefix parameter=,$(SYNTH_PARAMETERS)) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }

.PHONY: check_constant_registers
check_constant_registers: $(CONSTANT_DIR)/registers.tsv tools/constant_registers.py
	@python3 tools/constant_registers.py $<

# Write the RTL as the reference for equivalence
$(EQCHECK_DIR)/reference.sha256: FORCE
	$(call content_stamp,$@,$(RTL) $(LIB_SS),$(TOOL_VERSIONS) $(SYNTH_PARAMETERS))

$(EQCHECK_DIR)/synth/in/reference.v: $(EQCHECK_DIR)/reference.sha256
	@mkdir -p $(@D)
	@echo "equivalence: reference from the RTL"
	@$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(LIB_SS)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	  --findings $@.findings -o $@ $(RTL) > $(@D)/reference.log 2>&1 || { cat $(@D)/reference.log; exit 1; }

# The proofs run with golden_x: free, so the netlist has to agree whatever
# an x of the reference holds. A reference whose findings name an x, an
# undriven net or a case pragma stops the proof instead of weakening it.
# $(call unknowns_stop,FINDINGS) prints such findings and fails.
define unknowns_stop
	@if grep -E '^(x|undriven|full_case|parallel_case) ' $(1); then \
	  echo "equivalence: FAIL, the reference holds unknowns (findings in $(1))"; exit 1; fi
endef

# Job for the checker: $(call eqcheck_job,HINTS,GOLDEN_X)
define eqcheck_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(LIB_SS))))]
mode: replace
golden_x: $(2)
coarse_cells: true
clock: ['clk', 'ring_clk', 'tck']
control_rule: off
constants: {scan_en: 0}
hints: [$(1)]
threads: $(THREADS)
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# Prove the synthesized netlist equal to the RTL. The checker refuses paths
# through a link and inputs in its working folder, so it runs in the real
# folder with its inputs one level below.
$(EQCHECK_DIR)/synth.sha256: $(SYNTH_NETLIST) $(EQCHECK_DIR)/synth/in/reference.v FORCE
	$(call content_stamp,$@,$(SYNTH_NETLIST) $(EQCHECK_DIR)/synth/in/reference.v tools/synth.mk,$(TOOL_VERSIONS))

$(EQCHECK_DIR)/synth.pass: $(EQCHECK_DIR)/synth.sha256
	@rm -f $@
	@echo "equivalence: $(SYNTH_NETLIST) against the RTL"
	@rm -rf $(EQCHECK_DIR)/synth/in/stages
	@cp $(SYNTH_NETLIST) $(EQCHECK_DIR)/synth/in/netlist.v
	@cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/synth/in/stages
	$(call unknowns_stop,$(EQCHECK_DIR)/synth/in/reference.v.findings)
	$(file >$(EQCHECK_DIR)/synth/job.yaml,$(call eqcheck_job,'in/stages',free))
	@cd -P $(EQCHECK_DIR)/synth && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep Verdict run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL, exit $$status"; exit 1; fi
	@echo "equivalence: PASS" && touch $@

# Prove the placed netlist, with scan flops swapped in and the chains
# stitched, equal to the RTL. The scan outputs are taken off the reference
# and off a copy of the netlist, and scan_en is held at 0, so the chains are
# compared in functional mode only.
LAYOUT_DB ?= $(PNR_DIR)/7_place.odb
.SECONDEXPANSION:

$(EQCHECK_DIR)/layout/in/reference.v: $(EQCHECK_DIR)/reference.sha256
	@mkdir -p $(@D)
	@echo "equivalence: reference from the RTL without the scan outputs"
	@$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(LIB_SS)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	  --remove-port scan_out --findings $@.findings -o $@ $(RTL) > $(@D)/reference.log 2>&1 \
	  || { cat $(@D)/reference.log; exit 1; }

$(EQCHECK_DIR)/layout/in/netlist.v: $$(LAYOUT_DB) tools/layout_netlist.tcl tools/remove_outputs.py
	@mkdir -p $(@D)
	@echo "equivalence: netlist of $(LAYOUT_DB)"
	@LAYOUT_DB=$(LAYOUT_DB) LAYOUT_NETLIST=$(@D)/layout.v $(LAYPNR) -no_splash -exit tools/layout_netlist.tcl \
	  > $(@D)/layout_netlist.log 2>&1 || { tail -20 $(@D)/layout_netlist.log; exit 1; }
	@python3 tools/remove_outputs.py $(@D)/layout.v $@ --top $(TOP) --port scan_out

$(EQCHECK_DIR)/layout.sha256: $(EQCHECK_DIR)/layout/in/netlist.v $(EQCHECK_DIR)/layout/in/reference.v $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$@,$(EQCHECK_DIR)/layout/in/netlist.v $(EQCHECK_DIR)/layout/in/reference.v tools/synth.mk,$(TOOL_VERSIONS))

$(EQCHECK_DIR)/layout.pass: $(EQCHECK_DIR)/layout.sha256
	@rm -f $@
	@echo "equivalence: $(LAYOUT_DB) against the RTL"
	@rm -rf $(EQCHECK_DIR)/layout/in/stages
	@cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/layout/in/stages
	$(call unknowns_stop,$(EQCHECK_DIR)/layout/in/reference.v.findings)
	$(file >$(EQCHECK_DIR)/layout/job.yaml,$(call eqcheck_job,'in/stages',free))
	@cd -P $(EQCHECK_DIR)/layout && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep Verdict run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL, exit $$status"; exit 1; fi
	@echo "equivalence: PASS" && touch $@

# Compare the synthesized netlist with the base layout's, register by
# register, and list the compare points that differ. The gates themselves
# are compared by function in scripts/netlist_diff.py.
CHANGE_DIR := $(BUILD)/eqcheck/change
BASE_SYNTH_NETLIST := $(BASE_SRC)/build/westport_clc/synth/$(TOP).v

define change_job
input_paths: ['in/base.v', 'in/netlist.v']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(LIB_SS))))]
registers: paired
search: points
clock: ['clk', 'ring_clk', 'tck']
control_rule: off
threads: $(THREADS)
budget_wall_s: 1800
max_reported_differences: 100000
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

.PHONY: netlist_change
netlist_change: $(CHANGE_DIR)/points.txt

$(CHANGE_DIR)/points.txt: $(SYNTH_NETLIST) $(BASE_DIR)/base.pass tools/change_points.py scripts/netlist_diff.py
	@rm -f $@
	$(shell mkdir -p $(CHANGE_DIR)/in)
	@echo "netlist change: $(SYNTH_NETLIST) against $(BASE_SYNTH_NETLIST)"
	@cp $(BASE_SYNTH_NETLIST) $(CHANGE_DIR)/in/base.v
	@cp $(SYNTH_NETLIST) $(CHANGE_DIR)/in/netlist.v
	$(file >$(CHANGE_DIR)/job.yaml,$(change_job))
	@cd -P $(CHANGE_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep Verdict run.log; \
	  if [ $$status -ne 1 ] && [ $$status -ne 2 ]; then echo "netlist change: FAIL, exit $$status"; exit 1; fi
	@python3 tools/change_points.py $(CHANGE_DIR)/report.json > $(CHANGE_DIR)/points.new
	@python3 scripts/netlist_diff.py --by-function --max-listed 0 $(CHANGE_DIR)/in/base.v $(CHANGE_DIR)/in/netlist.v \
	  >> $(CHANGE_DIR)/points.new
	@mv $(CHANGE_DIR)/points.new $@ && cat $@
