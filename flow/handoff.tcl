# ==============================================================================
# handoff.tcl
# Hand-off views and timing reports of a routed level
# ==============================================================================

# HANDOFF names the view: abstract, model (Liberty at CORNER), constraints
# (SDC of MODE) or timing (report of MODE at CORNER). Models and reports
# load one corner a session, since with several loaded the fast model gets
# the slow clock-to-output and the AXI clock's latency mixes the corners.
source flow/open.tcl
set view $::env(HANDOFF)
set out  $::env(HANDOFF_DIR)
file mkdir $out

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$view eq "abstract"} {
    read_db $build/6_final.odb
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    exit
}

# ------------------------------------------------------------------------------
# Routed level and its parasitics
# ------------------------------------------------------------------------------

# The SDC is written with all three corners loaded, so that the reference
# pin of its port budgets is chosen over all of them. The shipped SPEF is
# read ahead of the SDC, which picks that pin from the clock arrivals.
set loaded [expr {$view eq "constraints" ? {ss tt ff} : [list $::env(CORNER)]}]
load_stage 6_final.odb $loaded
foreach corner $loaded { read_spef -corner $corner $build/6_final.spef }
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# The top's SDC sets its driving cell without a guard, so the command is
# stubbed out while the SDC is read. write_timing_model would otherwise
# fold the buffer into every arc from an input.
if {$view eq "model"} {
    set corner $::env(CORNER)
    rename set_driving_cell sdc_set_driving_cell
    set skipped 0
    proc set_driving_cell {args} { incr ::skipped }
    read_constraints func
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    utl::info FLW 110 "$skipped set_driving_cell commands left out"
    write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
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
puts $handle "$design, mode $mode, corner $corner, routed database with 6_final.spef"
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
