# ==============================================================================
# views.tcl
# Lane abstract and timing view for the top
# ==============================================================================

# One corner a session, so that each view keeps its own clock-to-output.
# The views come from the routed lane with its tree and extracted wires.
# VIEW_STAGE names an earlier stage for early views with estimated wires,
# such as 4_place with ideal clocks for the top's synthesis in CI.
source flow/open.tcl
source flow/view_margins.tcl
set corner $::env(CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
load_stage $stage.odb $corner

# The driving cell stays out, since write_timing_model would count it into
# every arc from the clock pin
set lane_view 1
set views $build/views
file mkdir $views
if {$stage ne "4_place"} { set ::clock_tree_built 1 }
read_constraints func

if {$stage ne "6_final"} {
    set_parasitics_model
    estimate_parasitics -placement
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -lef_res
    write_spef $views/dfe_lane.spef
    read_spef $views/dfe_lane.spef
}

write_timing_model -library_name dfe_lane_$corner -cell_name dfe_lane $views/dfe_lane_$corner.lib

# The SDC's derates are left out of the view's arcs: add them back as margins
# on the input ports' constraints (flow/view_margins.tcl)
set margins $views/dfe_lane_$corner.margins
set count [write_view_margins core_clk {*/fakeram7_64x256} $margins]
puts [exec python3 scripts/view_margins.py $views/dfe_lane_$corner.lib $margins]
puts "view margins: $count input ports, $margins"
if {$corner eq "ss"} { write_abstract_lef -bloat_occupied_layers $views/dfe_lane.lef }
