# Simulator and router rules of the project checks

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
