# ==============================================================================
# views.tcl
# Lane abstract and timing view for the top
# ==============================================================================

# One corner a session, so that each view keeps its own clock-to-output
source flow/open.tcl
set corner $::env(CORNER)
load_stage 4_place.odb $corner
set lane_view 1
read_constraints func
set_parasitics_model
estimate_parasitics -placement

set views $build/views
file mkdir $views
write_timing_model -library_name dfe_lane_$corner -cell_name dfe_lane $views/dfe_lane_$corner.lib
if {$corner eq "ss"} { write_abstract_lef -bloat_occupied_layers $views/dfe_lane.lef }
