# Functional mode

set sdc_mode func
set sdc_dir [file dirname [file normalize [info script]]]

# The 900 MHz grade. Reports of the same layout at the specification's
# 1.25 ns give that period in SPEC_CLK_PERIOD.
set clk_period 1111
if {[info exists ::env(SPEC_CLK_PERIOD)]} {
  set clk_period $::env(SPEC_CLK_PERIOD)
}
set ring_clk_period 10000
set tck_period 20000
source [file join $sdc_dir clocks.sdc]

# Hold scan and the test bypasses off, as functional operation requires
set_case_analysis 0 [get_ports test_mode]
# Keep the scan chains out of functional timing
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
