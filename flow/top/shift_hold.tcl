# ==============================================================================
# shift_hold.tcl
# Top hold repair in shift mode after the clock tree
# ==============================================================================

# In shift mode the top's AXI inputs are timed from the mean register
# arrival, and their registers behind the AXI clock divider see the clock
# later, so the routed top missed hold by up to 110 ps there (s_axi_awaddr
# to the AXI slave's address register) with only func repaired. The mode
# takes a session of its own, since constraints read into a session add up.
source flow/open.tcl
source flow/backend.tcl
load_stage 5_cts.odb
set ::clock_tree_built 1
read_constraints shift
set_parasitics_model
protect_clock_nets
estimate_parasitics -placement

set before [corner_slack ff min]
repair_timing -hold -hold_margin 14
detailed_placement
check_placement
estimate_parasitics -placement
set after [corner_slack ff min]

global_connect
check_supplies
write_db $build/5_cts.odb

set handle [open $build/5_cts.clock.txt a]
puts $handle [format "shift mode hold ff %.1f ps before its repair, %.1f ps after" $before $after]
close $handle
