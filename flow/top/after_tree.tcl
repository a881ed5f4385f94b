# ==============================================================================
# after_tree.tcl
# Top port register clocks and shift-mode hold
# ==============================================================================

# The top's steps after the tree run in a session of their own in shift
# mode, since constraints read into a session add up. The clock arrivals
# are the same in both modes.
source flow/open.tcl
source flow/backend.tcl
load_stage 5_cts.odb
set ::clock_tree_built 1
read_constraints shift
set_parasitics_model
estimate_parasitics -placement

set block [ord::get_db_block]
set handle [open $build/5_cts.clock.txt a]

# ------------------------------------------------------------------------------
# Port register clocks
# ------------------------------------------------------------------------------

# Sign-off wants the registers on port paths within 45 ps of the mean
# register arrival. The chains' last flops, which drive scan_out, stood up
# to 99 ps late on a routed top, so each one more than 20 ps off the mean
# moves to the nearby ungated leaf whose registers come closest to it.
proc leaf_driver_gated {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![string match BUF* $master] && ![string match INV* $master]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set arrivals [register_latencies ss]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}]

set leaves {}
dict for {pin time} $arrivals {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [leaf_driver_gated $net]} continue
    dict lappend leaves [$net getName] $time
}

# Registers that start a path to an output port
proc port_registers {} {
    set names {}
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        set start [[$path_end path] start_path]
        set inst [[$start pin] instance]
        if {$inst ne "NULL"} { dict set names [get_full_name $inst] 1 }
    }
    return [dict keys $names]
}

set search [$block micronsToDbu 60]
set moved 0
set port_registers 0
set registers [port_registers]
foreach name $registers {
    set pin "$name/CLK"
    if {![dict exists $arrivals $pin]} continue
    incr port_registers
    set time [dict get $arrivals $pin]
    if {abs($time - $mean) <= 20.0} continue
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {[leaf_driver_gated [$iterm getNet]]} {
        puts $handle [format "port register %s at %.1f ps is behind a clock gate and stays" $pin $time]
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_error [expr {abs($time - $mean)}]
    dict for {name times} $leaves {
        set net [$block findNet $name]
        lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $search} continue
        set leaf_mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        if {abs($leaf_mean - $mean) < $best_error} {
            set best $net
            set best_error [expr {abs($leaf_mean - $mean)}]
        }
    }
    if {$best eq ""} {
        puts $handle [format "port register %s at %.1f ps has no nearer leaf" $pin $time]
        continue
    }
    # The tree stage left the clock nets dont-touch
    set old [$iterm getNet]
    $old setDoNotTouch 0
    $best setDoNotTouch 0
    $iterm disconnect
    $iterm connect $best
    $old setDoNotTouch 1
    $best setDoNotTouch 1
    incr moved
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set worst 0.0
foreach name $registers {
    set pin "$name/CLK"
    if {![dict exists $arrivals $pin]} continue
    set offset [expr {abs([rise_arrival [get_pins $pin] ss] - $mean)}]
    if {$offset > $worst} { set worst $offset }
}
puts $handle [format "port registers: %d of %d moved to another leaf, worst %.1f ps from the mean %.1f ps" \
    $moved $port_registers $worst $mean]
mark "port register clocks"

# ------------------------------------------------------------------------------
# Shift-mode hold
# ------------------------------------------------------------------------------

# In shift mode the AXI inputs are timed from the mean register arrival,
# and their registers behind the AXI clock divider see the clock later, so
# the routed top missed hold by up to 110 ps there (s_axi_awaddr to the AXI
# slave's address register) with only func repaired
protect_clock_nets
set before [corner_slack ff min]
repair_timing -hold -hold_margin 14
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
