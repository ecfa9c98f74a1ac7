# Libraries and design settings

set platform $::env(PLATFORM_DIR)
set results $::env(PNR_DIR)
set_thread_count $::env(THREADS)

# Read the technology and cell views
proc read_views {{with_lef 1} {corner SS}} {
  global platform
  if {$with_lef} {
    read_lef_views
  }
  read_liberty_views $corner
}

proc read_lef_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
}

# Placement closes at the slow corner (SS, 0.63 V, 100 C), the IR estimate
# takes the typical one (TT).
proc read_liberty_views {corner} {
  global platform
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Load the previous stage and its constraints
proc open_stage {name {corner SS}} {
  global results platform
  read_views 0 $corner
  read_db $results/$name.odb
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
}

# Save a stage as database and DEF
proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# Routing layers: signals stay on M2 to M7, so M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7

# Taps and macro keep-outs
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set macro_halo 1.08

# Scan twins of the flops that synthesis maps to
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# Spare cells of one group, all RVT, placed in two halves side by side. The
# flops take the second tie cell and stay free of dont_touch, because a
# dont_touch flop stops the clock tree builder.
set spare_cells {
  tie_1   TIELOx1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
  inv_2   INVx1_ASAP7_75t_R
  inv_3   INVx2_ASAP7_75t_R
  inv_4   INVx2_ASAP7_75t_R
  buf_1   BUFx4_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nand2_2 NAND2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  nor2_2  NOR2x1_ASAP7_75t_R
  aoi22_1 AOI22x1_ASAP7_75t_R
  oai21_1 OAI21x1_ASAP7_75t_R
  xor2_1  XOR2x2_ASAP7_75t_R
  tie_2   TIELOx1_ASAP7_75t_R
  flop_1  DFFHQNx1_ASAP7_75t_R
  flop_2  DFFHQNx1_ASAP7_75t_R
}

# Spare groups: a grid of rows and columns over the strip, and one group
# beside the control logic of each bank, the dispatch, the plane selector
# and the ring node, found by the prefix of its cells' names
set spare_grid {3 19}
set spare_units {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend spare_units bank$bank "g_bank\\\[$bank\\\].u_bank."
}
lappend spare_units dispatch u_dispatch. select u_plane_select. ring u_ring_node.

# Place the plane selector's group by the registers that its choice reads
# and writes. Most of its registers hold the queued message fields beside
# the plane queues, far from the selection logic.
set spare_centre_registers {select {level depth plane_order plane_chosen}}
