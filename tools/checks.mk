# Simulator and router rules of the project checks

# Netlist simulations run in the four-state simulator through
# tools/sim_netlist.sh. Its version joins the content stamps of the checks.
NETLIST_SIMULATOR := $(shell poppy --version 2>/dev/null)
NETLIST_SIMULATOR_HOOK := tools/sim_netlist.sh

# $(call write_layout_netlist,DATABASE,NETLIST) writes the netlist of a
# layout database, without taps and fill
define write_layout_netlist
	@LAYOUT_DB=$(1) LAYOUT_NETLIST=$(2) $(LAYPNR) -no_splash -exit tools/layout_netlist.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; echo "checks: no netlist from $(1)"; exit 1; }
endef

# Check the RTL and the layout netlist in four states for control outputs
# that are unknown after reset
.PHONY: check_xprop
check_xprop: check_netlist
	@THREADS=$(THREADS) tools/xprop.sh $(CHECKS_DIR)/xprop $(SIM_NETLIST)
