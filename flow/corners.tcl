# Corners and modes after the clock tree

# Setup closes at SS (0.63 V, 100 C), hold at SS and FF (0.77 V, 25 C)
set corner_libraries {slow SS fast FF}

# Keep setup slack in hand for the routes and extraction to come, and give
# every hold check 10 ps beyond its uncertainty
set setup_margin 30
set hold_margin 10

# Read the cell and register file Liberty of both corners
proc read_corner_views {} {
  global platform corner_libraries corner_files
  define_corners {*}[dict keys $corner_libraries]
  set corner_files {}
  dict for {corner tag} $corner_libraries {
    foreach flavour {RVT LVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib} {
        dict lappend corner_files $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $tag]
      }
    }

    # The register files have one typical view, which serves both corners
    foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
      dict lappend corner_files $corner $platform/lib/NLDM/$macro.lib
    }

    foreach file [dict get $corner_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Read the functional constraints, which time the corners as they stand,
# and the scan shift constraints with a scene for each corner of their own.
# Shift paths need hold repair too, scan_en above all.
proc read_mode_constraints {} {
  global corner_files
  read_sdc -mode func $::env(SDC_FILE)
  set_mode shift
  dict for {corner files} $corner_files {
    define_scene shift_$corner -mode shift -liberty $files
  }
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  set_mode func
}

# Load a stage behind the clock tree with both corners and both modes, from
# this build's stage or from another database. Port
# budgets follow the mean clock arrival, so the constraints are read with
# the tree marked as built.
proc open_clocked_stage {name {database {}}} {
  global results platform
  read_corner_views
  if {$database eq {}} {
    set database $results/$name.odb
  }
  read_db $database
  source $platform/setRC.tcl
  apply_stage_settings
  set ::clock_tree_built 1
  read_mode_constraints
}

# Settings that every stage after placement repeats. Clock wires are
# estimated on M5, which has 19 ohm/um against the platform's 51.
proc apply_stage_settings {} {
  global signal_layers clock_layers
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
}

# Time the routed wires as extracted. The timer takes extracted values only
# through a SPEF file.
proc time_extracted {name} {
  global results platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  read_spef $results/$name.spef
}

# Print the worst slacks of every scene and keep the worst paths
proc report_stage_timing {name} {
  global results
  foreach scene [get_scenes] {
    set scene [get_name $scene]
    puts [format "timing: %s %s setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $name $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $results/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $results/${name}_hold.rpt
}
