# ==============================================================================
# view_margins.tcl
# Margins for the timing derates that a lane timing view leaves out
# ==============================================================================

# write_timing_model builds its arcs without the SDC's timing derates, so the
# top would time its paths into the lane without the 5% derate on the lane's
# own cells, wires and clock tree. For each input port, the worst setup and
# hold slack from that port is read with the derates and without them, from
# an ideal launch at the port (so that only the lane's inside counts); the
# difference is the margin that scripts/view_margins.py adds to the port's
# constraint arcs in the view just written.
proc worst_slack_from {port kind} {
    set worst ""
    foreach path_end [find_timing_paths -from $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc port_slacks {ports} {
    set slacks [dict create]
    foreach port $ports {
        dict set slacks [get_name $port] [list [worst_slack_from $port max] [worst_slack_from $port min]]
    }
    return $slacks
}

proc write_view_margins {clock derated_lib_cells path} {
    set ports [list]
    set sources [get_property [get_clocks $clock] sources]
    foreach port [all_inputs] {
        if {[lsearch -exact [get_name $sources] [get_name $port]] < 0} { lappend ports $port }
    }
    set_input_delay 0 -clock $clock $ports
    set derated [port_slacks $ports]
    foreach kind {cell_delay net_delay} {
        set_timing_derate -early 1.0 -$kind
        set_timing_derate -late  1.0 -$kind
    }
    foreach cell $derated_lib_cells {
        set_timing_derate -early 1.0 -cell_delay [get_lib_cells $cell]
        set_timing_derate -late  1.0 -cell_delay [get_lib_cells $cell]
    }
    set plain [port_slacks $ports]
    set stream [open $path w]
    puts $stream "# port setup_ps hold_ps: slack taken off by the SDC's derates (flow/view_margins.tcl)"
    set count 0
    dict for {name pair} $plain {
        lassign $pair plain_setup plain_hold
        lassign [dict get $derated $name] derated_setup derated_hold
        foreach {a b} [list $plain_setup $derated_setup $plain_hold $derated_hold] {
            if {($a eq "") != ($b eq "")} {
                utl::error FLW 20 "view margins: $name has a path in one derate setting only"
            }
        }
        if {$plain_setup eq "" && $plain_hold eq ""} { continue }
        set setup [expr {$plain_setup eq "" ? 0.0 : max(0.0, $plain_setup - $derated_setup)}]
        set hold  [expr {$plain_hold  eq "" ? 0.0 : max(0.0, $plain_hold  - $derated_hold)}]
        puts $stream [format "%s %.3f %.3f" $name $setup $hold]
        incr count
    }
    close $stream
    if {$count == 0} { utl::error FLW 21 "view margins: no input port has a path" }
    return $count
}
