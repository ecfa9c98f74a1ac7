# Synthesis of westport_clc

# Read the settings given as name=value words
foreach word $argv {
  regexp {^([^=]+)=(.*)$} $word -> name value
  dict lappend setting $name $value
}
set out [dict get $setting out]
file mkdir $out
set_thread_count [dict get $setting threads]

# Read the slow corner Liberty, register files last
foreach library [split [dict get $setting libs] ,] {
  read_liberty $library
}

# Estimate wires from the technology
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# Bar the cells that the platform bars, the scan flops that layout swaps in,
# and every storage cell without a scan twin. DFFASRHQNx1 stays for the
# test access port, which keeps its asynchronous reset and is not scanned.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# Keep every register of the source under its own name and polarity. The
# check of constant registers runs with policy=free, which lets synthesis
# drop and join registers that are constant or equal from reset on.
set_design_rules -same_polarity
if {[dict exists $setting policy] && [dict get $setting policy] eq "free"} {
  set_register_policy free
} else {
  set_register_policy keep
  set_keep_registers
}
set_reset_inputs {rst_n ring_rst_n trst_n}

# Keep the units apart so that cells can be counted by unit
set_keep_hierarchy -in_place {clc_accept clc_dispatch clc_bank clc_collector clc_plane_select clc_plane_queue
  clc_regs clc_ring_bridge clc_ring_node clc_tap clc_mbist}

# Read the RTL at the depth given, else at its own
set parameters {}
if {[dict exists $setting parameter]} {
  foreach parameter [dict get $setting parameter] {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top [dict get $setting top] {*}$parameters {*}[split [dict get $setting files] ,]
read_sdc -read_dir /opt/signoff [dict get $setting sdc]

# Keep the ICG cell of every clock gate wrapper, also one that is always
# enabled
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/stages

# Write the flat netlist for layout and a hierarchical one for counting
write_netlist -flat -paths $out/westport_clc.v
write_netlist $out/westport_clc.hier.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_checks -path_count 100 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
