# ==============================================================================
# report.tcl
# Placed timing at the slow corner
# ==============================================================================

source flow/open.tcl
load_stage 4_place.odb ss
read_constraints func
check_constraints
set_parasitics_model
estimate_parasitics -placement

set report $build/4_place.timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $build/4_place.paths.rpt

set handle [open $report w]
puts $handle "corner ss, placement parasitics"
puts $handle [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle

# Worst endpoints, one line each
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary >> $report
