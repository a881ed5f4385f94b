# ==============================================================================
# backend.tcl
# Reports and outputs shared by the back-end stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock arrival at the registers
# ------------------------------------------------------------------------------

# Late rising arrival at each register clock pin, in ps, at one corner.
# Macros are left out, so that the figures describe the flops alone.
set backend_macros [list $sram_master dfe_lane]

proc rise_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set worst ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ $corner " [$path tag]]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$worst eq "" || $time > $worst} { set worst $time }
    }
    $paths finish
    return $worst
}

# Clock gates are left out too, since their latch opens on the falling edge
proc register_latencies {corner} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[$pin instance] cell]
        if {[$cell name] in $::backend_macros || [string match ICG* [$cell name]]} continue
        set worst [rise_arrival $pin $corner]
        if {$worst ne ""} { dict set times [sta::get_full_name $pin] $worst }
    }
    return $times
}

# Clock nets keep the tree's buffers and wires through every later repair
proc protect_clock_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        $net setDoNotTouch 1
        incr count
    }
    utl::info FLW 95 "$count clock nets held"
}

# Hold repair with the placement's dont-touch cells (the top's ADC valid
# gates) freed meanwhile, since repair_timing stops with RSZ-3009 when a net
# that needs delay has only such a gate for its load. The gates are held
# against setup moves, whose pin swaps took their runs apart.
proc repair_hold {margin {setup_margin ""}} {
    if {$setup_margin eq ""} { set setup_margin $::hold_setup_margin }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isDoNotTouch]} continue
        $inst setDoNotTouch 0
        lappend held $inst
    }
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
    foreach inst $held { $inst setDoNotTouch 1 }
    utl::info FLW 99 "hold repair with [llength $held] held cells freed"
}

proc latency_summary {times} {
    set values [dict values $times]
    if {![llength $values]} { return "none" }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "min %.1f mean %.1f max %.1f spread %.1f (%d pins)" \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [llength $values]]
}

# ------------------------------------------------------------------------------
# Slack by corner
# ------------------------------------------------------------------------------

proc corner_slack {corner side} {
    set scene [sta::find_scene $corner]
    return [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
}

proc corner_tns {corner side} {
    set scene [sta::find_scene $corner]
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
}

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# One SPEF read for each corner. Read once for both, the fast corner's hold
# came out 6 ps away from sign-off.
proc extract_and_read {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -lef_res
    write_spef $::build/$name.spef
    foreach corner $::corners { read_spef -corner $corner $::build/$name.spef }
}

proc slew_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc report_routed {name} {
    set report $::build/$name
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $report.setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -scenes ff -digits 1 > $report.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
    set handle [open $report.summary.txt w]
    puts $handle [format "wns_ps %.1f" [corner_slack ss max]]
    puts $handle [format "tns_ps %.1f" [corner_tns ss max]]
    puts $handle [format "hold_ff_ps %.1f" [corner_slack ff min]]
    puts $handle [format "hold_ss_ps %.1f" [corner_slack ss min]]
    puts $handle [format "hold_tns_ff_ps %.1f" [corner_tns ff min]]
    puts $handle "slew_cap_violations [slew_violations]"
    puts $handle "clock_ss [latency_summary [register_latencies ss]]"
    puts $handle [format "cell_area_um2 %.1f" [cell_area]]
    puts $handle "instances [llength [[ord::get_db_block] getInsts]]"
    close $handle
}

# ------------------------------------------------------------------------------
# Final outputs
# ------------------------------------------------------------------------------

# A net that has the name of a cell makes the written netlist illegal, so
# such a net takes the suffix _net first
proc write_final {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} { $net rename [$net getName]_net }
    }
    write_db $::build/6_final.odb
    write_def $::build/6_final.def
    write_verilog $::build/6_final.v
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Each flavour's own fill, since the placer matches the implant of the
# neighbouring cells (DPL-0050 otherwise)
set fill_cells {}
foreach flavour $vt_flavours {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${base}_ASAP7_75t_[vt_tag $flavour]
    }
}

# Router's markers in a detailed_route report
proc count_markers {report} {
    if {![file exists $report]} { return 0 }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}
