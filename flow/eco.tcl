# ==============================================================================
# eco.tcl
# Routed ECO round for the last setup, hold and slew misses
# ==============================================================================

source flow/open.tcl
source flow/backend.tcl

# A round reads ECO_INPUT and writes ECO_OUTPUT. The build runs one round of
# both corners on the lane and two on the top (flow/backend.mk). ECO_CORNER
# limits a round to one corner, for a round run by hand: in a session with
# both corners a generated clock's latency mixes them, and the top's AXI
# crossings read hold misses there that a session of one corner does not
# show. The crossing paths are judged one corner a session by the crossings
# check after the ECO (flow/top/crossings.tcl).
set eco_corners [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : $corners}]
set eco_input   [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_route"}]
set eco_output  [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "7_eco"}]
set slow [expr {"ss" in $eco_corners}]
set fast [expr {"ff" in $eco_corners}]
load_stage $eco_input.odb $eco_corners
set corners $eco_corners
set ::clock_tree_built 1
# ECO_MODE=shift repairs in shift mode. ECO_HOOK names a script of netlist
# edits made ahead of the repair.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
read_constraints $eco_mode
set_parasitics_model
protect_clock_nets
set_thread_count 8

set_routing_layers -signal $routing_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Misses on the routed database
# ------------------------------------------------------------------------------

extract_and_read $eco_output.before
set hold_corner  [expr {$fast ? "ff" : "ss"}]
set setup_before [expr {$slow ? [corner_slack ss max] : 0.0}]
set tns_before   [expr {$slow ? [corner_tns ss max] : 0.0}]
set hold_before  [corner_slack $hold_corner min]
set drv_before   [expr {$slow ? [slew_violations] : 0}]
utl::info FLW 80 [format "before: setup %.1f ps, tns %.1f ps, hold %.1f ps at %s, %d slew or load misses" \
    $setup_before $tns_before $hold_before $hold_corner $drv_before]

set block [ord::get_db_block]
# Fill is taken out and put back, so it is left out of the comparison
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::fill_cells} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}
set before [snapshot]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Port nets stay as they are, so that the port budgets read before the
# round still hold. The cells that the placement holds (the top's ADC valid
# gates) stay held through setup repair and are freed for hold repair alone
# (repair_hold in flow/backend.tcl), as at the other stages: with them free
# in the whole round, setup repair's pin swap on lane 7's gate stopped the
# base top's second round of commit 972aea3 with ODB-0372 (a pin of the
# gate's held run net).
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    $net setDoNotTouch 1
}

# The top's slow clock leaves take stronger buffers in every round
set hooked 0
if {$level eq "top"} {
    source flow/top/clock_leaves.tcl
    set hooked [expr {[llength $upsized] > 0}]
}
# The lane's input paths give back the hold buffers that the tree stage's
# clock estimate made them take beyond their need (flow/lane/hold_recovery.tcl)
if {$level eq "lane" && $eco_mode eq "func" && $slow && $fast} {
    source flow/lane/hold_recovery.tcl
    if {[llength $hold_recovered]} { set hooked 1 }
}
if {[info exists ::env(ECO_HOOK)]} {
    source $::env(ECO_HOOK)
    set hooked 1
}

set needed [expr {$hooked || $setup_before < 0 || $hold_before < 8 || $drv_before > 0}]
if {$needed} {
    remove_fillers

    # Setup is repaired by sizing and threshold swaps alone, on the extracted
    # parasitics, which stay valid while no net changes, and the block is
    # routed again in full afterwards. Setup moves in an incremental session
    # stopped with RSZ-0074 (a net's global route reached one of its two
    # pins): on the base top of run clean-base at every move, and on the base
    # lane of run clean-both at its first buffering move, where the same
    # database had passed the round before. A round on global-route
    # parasitics saw the top's worst path at -8.4 ps where extraction read
    # -44.3 ps. New hold buffers' nets have no wire load until the route. A
    # full global route comes first, since a cell swap with none in the
    # session stopped the router's database callback (signal 11 in
    # addDirtyNet).
    global_route {*}$route_options -congestion_iterations 50 -allow_congestion
    foreach corner $corners { read_spef -corner $corner $build/$eco_output.before.spef }

    if {$drv_before > 0} { repair_design -slew_margin 10 -cap_margin 10 }
    # Level steps ahead of timing repair (the top's slew margin)
    if {[file exists flow/$level/eco_repair.tcl]} { source flow/$level/eco_repair.tcl }
    # The margin covers the full route after the edits, which took 11.6 ps
    # from the base lane's repaired setup and 8.9 ps from the final lane's
    # (run clean-both), so a round that runs for any reason sizes to it
    if {$slow && $setup_before < 15} {
        repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
    }
    # Hold buffers keep setup slack as at the other stages (config.tcl). What
    # that leaves is repaired without the margin, since a hold miss is worse
    if {[corner_slack $hold_corner min] < 8} {
        repair_hold 10
        if {$hold_setup_margin > 0 && [corner_slack $hold_corner min] < 0} { repair_hold 0 0 }
    }

    # Unchanged cells are locked, so that only new and resized ones move
    set changed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} continue
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]
            && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
            $inst setPlacementStatus PLACED
        }
    }

    # Cells changed or moved, for the record
    set after [snapshot]
    set moved 0
    dict for {name cell} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $cell} { incr moved }
    }
    foreach name [dict keys $before] {
        if {![dict exists $after $name]} { utl::info FLW 81 "removed $name" }
    }
    utl::info FLW 82 "[llength $changed] cells changed, $moved changed or moved"
    global_route {*}$route_options -congestion_iterations 50 -allow_congestion

    # Every signal wire is destroyed and the whole block is routed again on
    # the kept guides. Three rounds that destroyed only the wires of changed
    # and moved cells' nets stopped in the detailed router's connectivity
    # check with up to 1,385 broken nets, untouched nets among them.
    set rerouted 0
    set unguided {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
        if {[$net getITermCount] + [$net getBTermCount] >= 2 && [llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
    }
    # A database written after its detailed route may keep guides for only
    # part of its nets; the global route is then run again in full
    if {[llength $unguided]} {
        utl::warn FLW 87 "[llength $unguided] nets have no route guide, first: [lrange $unguided 0 4]; global route in full"
        global_route {*}$route_options -congestion_iterations 50 -allow_congestion
        set unguided {}
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getITermCount] + [$net getBTermCount] >= 2 && [llength [$net getGuides]] == 0} {
                lappend unguided [$net getName]
            }
        }
    }
    if {[llength $unguided]} {
        utl::error FLW 85 "[llength $unguided] nets have no route guide, first: [lrange $unguided 0 4]"
    }
    utl::info FLW 86 "$rerouted nets lose their wires and are routed again on their guides"
    filler_placement $fill_cells
    check_placement
    global_connect
    if {[file exists flow/$level/guides.tcl]} { source flow/$level/guides.tcl }
    detailed_route -output_drc $build/$eco_output.drc.rpt -output_maze $build/$eco_output.maze.log \
        -drc_report_iter_step 10 -verbose 1
    check_antennas
    mark "eco route"
} else {
    utl::info FLW 83 "nothing to repair: 0 cells changed, 0 nets routed again"
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

global_connect
check_supplies
write_db $build/$eco_output.odb
if {$eco_output ne "7_eco"} {
    utl::info FLW 84 "round written to $eco_output.odb"
    exit
}
write_final

# The final SPEF is a hand-off view and feeds the project's checks. The
# reports of a one-corner round cover that corner alone.
extract_and_read 6_final
if {$slow && $fast} {
    report_routed 7_eco
} else {
    set handle [open $build/7_eco.summary.txt w]
    puts $handle [format "hold_%s_ps %.1f" $hold_corner [corner_slack $hold_corner min]]
    close $handle
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -scenes $hold_corner -digits 1 > $build/7_eco.hold.rpt
}
set changes 0
dict for {name cell} [snapshot] {
    if {![dict exists $before $name] || [dict get $before $name] ne $cell} { incr changes }
}
set handle [open $build/7_eco.summary.txt a]
puts $handle [format "before wns_ps %.1f tns_ps %.1f hold_%s_ps %.1f slew_cap %d" \
    $setup_before $tns_before $hold_corner $hold_before $drv_before]
puts $handle "changed_cells $changes"
puts $handle "router_markers [count_markers $build/$eco_output.drc.rpt]"
close $handle
