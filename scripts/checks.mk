# Project checks of the layout

CHECKS_DIR := $(BUILD)/checks

# Judge the layout of this build, or give CHECK_PNR_DIR to judge another
# build's layout folder. CHECK_STAGE picks the database whose netlist is
# simulated: the final one, or 7_place while no routed database exists.
CHECK_PNR_DIR ?= $(PNR_DIR)
CHECK_STAGE ?= 11_final
CHECK_DB := $(CHECK_PNR_DIR)/$(CHECK_STAGE).odb
SCAN_CHAINS := $(CHECK_PNR_DIR)/scan_chains.txt
SIM_NETLIST := $(CHECKS_DIR)/netlist/$(TOP)_sim.v
SCAN_BENCH := tests/scan/scan_shift_tb.sv
REGISTER_FILE_MODELS := tb/clc_tb_clock_pkg.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv
# The gate monitors bind into RTL modules that a netlist no longer has, so
# they belong to the monitored bench alone
GATE_MONITORS := tb/clc_tb_gate_monitor.sv
BENCH_FILES := $(filter-out $(GATE_MONITORS),$(sort $(wildcard tb/*.sv tb/*.svh))) design.json $(REGISTER_FILE_MODELS)
NETLIST_SIM := scripts/netlist_sim.py

CHECKS := check_constant_registers check_scan check_scan_capture check_mbist_netlist check_mbist_synth check_xprop check_slvt check_clocks check_utilization check_views

.PHONY: checks check_netlist $(CHECKS)

# Run every check and name those that failed
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  echo "checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL,$$failed"; exit 1; fi; \
	echo "checks: PASS, $(words $(CHECKS)) checks on $(CHECK_DB)"

# The final stage writes its netlist beside its database. An earlier stage
# gets one written from its database.
ifeq ($(CHECK_STAGE),11_final)
CHECK_NETLIST := $(CHECK_PNR_DIR)/$(TOP).v
$(CHECK_NETLIST): $(CHECK_DB)
	@test -f $@ || { echo "checks: $(CHECK_DB) has no netlist $@ beside it"; exit 1; }
else
CHECK_NETLIST := $(CHECKS_DIR)/netlist/$(CHECK_STAGE).v
$(CHECK_NETLIST): $(CHECK_DB) tools/layout_netlist.tcl
	@mkdir -p $(@D)
	@echo "checks: netlist of $(CHECK_DB)"
	$(call write_layout_netlist,$(CHECK_DB),$@)
endif

$(SCAN_CHAINS): $(CHECK_PNR_DIR)/7_place.odb
	@test -f $@ || { echo "checks: the scan stitch wrote no chain list $@"; exit 1; }

# Put every cell of the netlist on a simulation model
$(CHECKS_DIR)/netlist.sha256: $(CHECK_NETLIST) FORCE
	$(call content_stamp,$@,$(CHECK_NETLIST) $(NETLIST_SIM),)

$(SIM_NETLIST): $(CHECKS_DIR)/netlist.sha256
	@python3 $(NETLIST_SIM) prepare $(CHECK_NETLIST) $@

check_netlist: $(SIM_NETLIST)

# Shift a pattern through every scan chain
check_scan: $(CHECKS_DIR)/scan.pass
	@cat $<

$(CHECKS_DIR)/scan.sha256: $(SIM_NETLIST) $(SCAN_CHAINS) FORCE
	$(call content_stamp,$@,$(SIM_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH) $(REGISTER_FILE_MODELS) scripts/scan_shift.py $(NETLIST_SIM) $(NETLIST_SIMULATOR_HOOK),$(NETLIST_SIMULATOR))

$(CHECKS_DIR)/scan.pass: $(CHECKS_DIR)/scan.sha256
	@rm -f $@
	@python3 scripts/scan_shift.py $(SIM_NETLIST) $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan --threads $(THREADS)
	@echo "check_scan: PASS on $(CHECK_NETLIST) with $(SCAN_CHAINS)" > $@

# Load random patterns into every chain and random words into every
# register file, capture once on each clock and compare with a
# three-valued evaluation of the same netlist
CAPTURE_PATTERNS ?= 64
CAPTURE_BENCH := tests/scan/scan_capture_tb.sv

check_scan_capture: $(CHECKS_DIR)/scan_capture.pass
	@cat $<

$(CHECKS_DIR)/scan_capture.sha256: $(SIM_NETLIST) $(CHECK_NETLIST) $(SCAN_CHAINS) FORCE
	$(call content_stamp,$@,$(SIM_NETLIST) $(CHECK_NETLIST) $(SCAN_CHAINS) $(CAPTURE_BENCH) $(REGISTER_FILE_MODELS) $(LIB_SS) scripts/scan_capture.py scripts/scan_shift.py $(NETLIST_SIM) $(NETLIST_SIMULATOR_HOOK),$(NETLIST_SIMULATOR) $(CAPTURE_PATTERNS))

$(CHECKS_DIR)/scan_capture.pass: $(CHECKS_DIR)/scan_capture.sha256
	@rm -f $@
	@python3 scripts/scan_capture.py $(SIM_NETLIST) $(SCAN_CHAINS) --netlist $(CHECK_NETLIST) \
	  --out $(CHECKS_DIR)/scan_capture --patterns $(CAPTURE_PATTERNS) --threads $(THREADS) --liberty $(LIB_SS)
	@echo "check_scan_capture: PASS on $(CHECK_NETLIST) with $(SCAN_CHAINS), $(CAPTURE_PATTERNS) patterns" > $@

# Run the memory test runs of the testbench on the netlist
check_mbist_netlist: $(CHECKS_DIR)/mbist.pass
	@cat $<

$(CHECKS_DIR)/mbist.sha256: $(SIM_NETLIST) FORCE
	$(call content_stamp,$@,$(SIM_NETLIST) $(BENCH_FILES) scripts/mbist_netlist.py $(NETLIST_SIM) $(NETLIST_SIMULATOR_HOOK),$(NETLIST_SIMULATOR))

$(CHECKS_DIR)/mbist.pass: $(CHECKS_DIR)/mbist.sha256
	@rm -f $@
	@python3 scripts/mbist_netlist.py $(SIM_NETLIST) --out $(CHECKS_DIR)/mbist --threads $(THREADS)
	@echo "check_mbist_netlist: PASS on $(CHECK_NETLIST)" > $@

# Run the same memory test runs on the synthesized netlist
CHECK_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
SYNTH_SIM_NETLIST := $(CHECKS_DIR)/netlist/$(TOP)_synth_sim.v

$(CHECKS_DIR)/synth_netlist.sha256: $(CHECK_SYNTH_NETLIST) FORCE
	$(call content_stamp,$@,$(CHECK_SYNTH_NETLIST) $(NETLIST_SIM),)

$(SYNTH_SIM_NETLIST): $(CHECKS_DIR)/synth_netlist.sha256
	@python3 $(NETLIST_SIM) prepare $(CHECK_SYNTH_NETLIST) $@

check_mbist_synth: $(CHECKS_DIR)/mbist_synth.pass
	@cat $<

$(CHECKS_DIR)/mbist_synth.sha256: $(SYNTH_SIM_NETLIST) FORCE
	$(call content_stamp,$@,$(SYNTH_SIM_NETLIST) $(BENCH_FILES) scripts/mbist_netlist.py $(NETLIST_SIM) $(NETLIST_SIMULATOR_HOOK),$(NETLIST_SIMULATOR))

$(CHECKS_DIR)/mbist_synth.pass: $(CHECKS_DIR)/mbist_synth.sha256
	@rm -f $@
	@python3 scripts/mbist_netlist.py $(SYNTH_SIM_NETLIST) --out $(CHECKS_DIR)/mbist_synth --threads $(THREADS)
	@echo "check_mbist_synth: PASS on $(CHECK_SYNTH_NETLIST)" > $@

# Hold the SLVT share of the netlist's cells to the specification's 35%
check_slvt: $(CHECK_NETLIST)
	@python3 scripts/count_cells.py $(CHECK_NETLIST) --top $(TOP) --max-slvt 35 --liberty $(LIB_SS)

# Clock insertion delay and skew of the routed database at both corners.
# The timing budget gives 1,210 ps of the 1,250 ps cycle at SS to logic and
# keeps 40 ps as setup uncertainty, and its path estimates take the clock as
# ideal. The spread of arrivals over all sinks of a clock is held within
# that 40 ps, so that no path loses more to the tree than the budget kept.
CLOCK_SKEW_LIMIT := 40
CLOCKS_DIR := $(CHECKS_DIR)/clocks

check_clocks: $(CHECK_DB)
	@mkdir -p $(CLOCKS_DIR)
	@$(MAKE) --no-print-directory -k $(CLOCKS_DIR)/slow.done $(CLOCKS_DIR)/fast.done; status=$$?; \
	  cat $(CLOCKS_DIR)/slow.rpt $(CLOCKS_DIR)/fast.rpt > $(CLOCKS_DIR)/clocks.rpt || status=1; \
	  cat $(CLOCKS_DIR)/clocks.rpt; \
	  if [ $$status -ne 0 ]; then echo "clocks: FAIL, report in $(CLOCKS_DIR)/clocks.rpt"; exit 1; fi
	@echo "clocks: PASS, skew within $(CLOCK_SKEW_LIMIT) ps at both corners, report in $(CLOCKS_DIR)/clocks.rpt"

# Each corner runs in a session of its own
$(CLOCKS_DIR)/%.done: PNR_ENV += CLOCK_DB=$(CHECK_DB) CLOCK_REPORT=$(CLOCKS_DIR)/$*.rpt CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)

$(CLOCKS_DIR)/%.done: FORCE
	@echo "clocks: $* corner of $(CHECK_DB)"
	@rm -f $@ $(CLOCKS_DIR)/$*.rpt
	$(call pnr_run,scripts/clock_report.tcl,$(CLOCKS_DIR)/$*.log)
	@touch $@

# Hold the placed design to the floorplan targets, starting utilization
# among them
check_utilization: $(CHECK_PNR_DIR)/7_place.odb
	@python3 scripts/check_floorplan.py $(CHECK_PNR_DIR)
