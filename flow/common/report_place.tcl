# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set paths $::env(REPORTS_DIR)/3_place_paths.json

# Report slack at the slow corner, and hold at the fast one for reference
set stream [open $report w]
puts $stream [format "worst setup slack (slow): %.1f ps" [worst_slack -max -corner slow]]
puts $stream [format "total negative slack (slow): %.1f ps" [total_negative_slack -max -corner slow]]
puts $stream [format "worst hold slack (fast): %.1f ps" [worst_slack -min -corner fast]]
close $stream
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout} >> $report
report_checks -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format json > $paths
utl::report [exec head -3 $report]
