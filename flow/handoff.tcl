# ==============================================================================
# handoff.tcl
# Hand-off views and timing reports of a routed level
# ==============================================================================

# HANDOFF names the view: abstract, parasitics (SPEF at CORNER), model
# (Liberty at CORNER), constraints (SDC of MODE) or timing (report of MODE at
# CORNER). Parasitics, models and reports load one corner a session, since
# with several loaded the fast model gets the slow clock-to-output and the
# AXI clock's latency mixes the corners. Every view after the abstract is
# written from the hand-off's own SPEF of its corner, and the top's from the
# hand-off's own lane views in HANDOFF_LANE.
source flow/open.tcl
set view $::env(HANDOFF)
set out  $::env(HANDOFF_DIR)
file mkdir $out
if {$level eq "top" && $view ni {abstract parasitics}} { set ::lane_views $::env(HANDOFF_LANE) }

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$view eq "abstract"} {
    read_db $build/6_final.odb
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    exit
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Extracted with the kit's rules file, whose one set serves every corner,
# from the routed database in a session of its own for each corner. Wire
# resistance and capacitance are the rules file's; each cut's resistance is
# the one that the database holds (the platform's set_layer_rc values, 17.2
# ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8). The
# flow's own extraction (flow/backend.tcl, flow/views.tcl) takes wire
# resistance from the database as well, where the platform's correlated
# per-layer values stand; it serves the flow's repair and the lane views that
# the top is built on, and no hand-off view.
if {$view eq "parasitics"} {
    set corner $::env(CORNER)
    read_db $build/6_final.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/${design}_$corner.spef
    exit
}

# ------------------------------------------------------------------------------
# Routed level and its parasitics
# ------------------------------------------------------------------------------

# The SDC is written with all three corners loaded, so that the reference
# pin of its port budgets is chosen over all of them. Each corner's SPEF is
# read ahead of the SDC, which picks that pin from the clock arrivals.
set loaded [expr {$view eq "constraints" ? {ss tt ff} : [list $::env(CORNER)]}]
load_stage 6_final.odb $loaded
foreach corner $loaded { read_spef -corner $corner $out/${design}_$corner.spef }
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# write_timing_model would fold a driving cell into every arc from an input.
# The lane's SDC leaves its driving cell out for a view; the top's sets it
# without a guard, so the command is stubbed out while that SDC is read.
# The lane's view then takes the margins for the derates that its arcs
# leave out, as the lane views that the top is built on do (flow/views.tcl).
if {$view eq "model"} {
    set corner $::env(CORNER)
    set liberty $out/${design}_$corner.lib
    if {$level eq "lane"} {
        set lane_view 1
        read_constraints func
        write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
        source flow/view_margins.tcl
        set margins $build/handoff_${design}_$corner.margins
        set count [write_view_margins core_clk {*/fakeram7_64x256} $margins]
        puts [exec python3 scripts/view_margins.py $liberty $margins]
        puts "view margins: $count input ports, $margins"
    } else {
        rename set_driving_cell sdc_set_driving_cell
        set skipped 0
        proc set_driving_cell {args} { incr ::skipped }
        read_constraints func
        rename set_driving_cell {}
        rename sdc_set_driving_cell set_driving_cell
        utl::info FLW 110 "$skipped set_driving_cell commands left out"
        write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
    }
    exit
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set mode $::env(MODE)
read_constraints $mode

# write_sdc leaves out the units, so the session's head the file
if {$view eq "constraints"} {
    set sdc $out/${design}_$mode.sdc
    write_sdc -no_timestamp $sdc
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set time        [sta::unit_scale_abbrev_suffix time]
    set capacitance [sta::unit_scale_abbrev_suffix capacitance]
    set handle [open $sdc w]
    puts $handle "set_units -time $time -capacitance $capacitance"
    puts -nonewline $handle $text
    close $handle
    exit
}

# ------------------------------------------------------------------------------
# Timing summary
# ------------------------------------------------------------------------------

# A register clock pin without an arrival has no clock, as behind a clock
# gate whose SE pin is held at 1 by case analysis. Such pins stop the step.
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin arrival_max_rise] in {"" INF -INF}} { lappend unclocked [get_full_name $pin] }
}

set corner $::env(CORNER)
file mkdir $out/timing
set report $out/timing/${mode}_$corner.rpt
set handle [open $report w]
puts $handle "$design, mode $mode, corner $corner, routed database with ${design}_$corner.spef"
puts $handle "unclocked register pins   [llength $unclocked]"
foreach {side check} {max setup min hold} {
    puts $handle [format "%-25s %.1f ps" "$check worst slack" [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    puts $handle [format "%-25s %.1f ps" "$check TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    puts $handle [format "%-25s %d" "$check violating endpoints" [sta::endpoint_violation_count $side]]
}
puts $handle ""
close $handle

# Worst endpoints, then the worst paths in full
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report

# A setup or hold miss stops the step too, after the report is written, as
# does a worst slack that is not a timed path's (OpenSTA gives 1e30 s where
# nothing is constrained)
set misses {}
if {[llength $unclocked]} {
    lappend misses "[llength $unclocked] register clock pins without a clock, first: [lrange $unclocked 0 4]"
}
foreach {side check} {max setup min hold} {
    set slack [sta::worst_slack_cmd $side]
    if {![string is double -strict $slack] || abs($slack) >= 1e-3} {
        lappend misses "$check worst slack $slack s is not a timed path's"
    } elseif {$slack < 0} {
        lappend misses [format "%s worst slack %.1f ps, TNS %.1f ps, %d endpoints" $check \
            [sta::time_sta_ui $slack] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
            [sta::endpoint_violation_count $side]]
    }
}
if {[llength $misses]} {
    utl::error FLW 115 "$mode at $corner: [join $misses {; }]"
}
