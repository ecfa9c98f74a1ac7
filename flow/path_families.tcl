# Failing path families

source $::env(FLOW_DIR)/setup.tcl
set stage $::env(FAMILY_STAGE)
open_stage $stage
# Time a placed stage with ideal clocks, as placement does
if {![regexp {^[1-7]_} $stage]} {
  error "path families: $stage is not a placed stage"
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(FAMILY_SLACK) -format end -digits 1 > $results/${stage}_failing_ends.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(FAMILY_SLACK) -format summary -digits 1 > $results/${stage}_failing.rpt
