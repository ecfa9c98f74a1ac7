# Scan shift mode

set sdc_mode shift
set sdc_dir [file dirname [file normalize [info script]]]

# Shift and capture both run at 100 MHz
set clk_period 10000
set ring_clk_period 10000
set tck_period 20000
source [file join $sdc_dir clocks.sdc]

# Take the resets from their pins in test mode. The scan enable stays free
# and is timed as an input.
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
