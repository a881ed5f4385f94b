# ==============================================================================
# shift_hold.tcl
# Top shift-mode hold repair after the tree
# ==============================================================================

source flow/open.tcl
source flow/backend.tcl
load_stage 5_cts.odb
set ::clock_tree_built 1
read_constraints shift

set_parasitics_model
estimate_parasitics -placement
set handle [open $build/5_cts.clock.txt a]

# ------------------------------------------------------------------------------
# Shift-mode hold
# ------------------------------------------------------------------------------

# The AXI inputs are timed from the mean register arrival in this mode,
# and a routed top missed hold there by 0.1 ps with the AXI gate fed early
protect_clock_nets
set before [corner_slack ff min]
repair_hold 14
detailed_placement
check_placement
estimate_parasitics -placement
set after [corner_slack ff min]
puts $handle [format "shift mode hold ff %.1f ps before its repair, %.1f ps after" $before $after]
close $handle
mark "shift mode hold repair"

global_connect
check_supplies
write_db $build/5_cts.odb
