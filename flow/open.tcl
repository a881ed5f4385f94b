# ==============================================================================
# open.tcl
# Session setup shared by the OpenROAD stages
# ==============================================================================

source flow/config.tcl
set_thread_count $threads

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::sram_lef
    if {$::level eq "top"} { read_lef $::lane_views/dfe_lane.lef }
}

# One scene a corner; a single corner is loaded where views are written
proc read_timing {{corners ""}} {
    if {$corners eq ""} { set corners $::corners }
    source $::platform_dir/liberty_suppressions.tcl
    suppress_message STA 1111
    suppress_message STA 1140
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libs $corner] { read_liberty -corner $corner $file }
        read_liberty -corner $corner $::sram_lib
        if {$::level eq "top"} { read_liberty -corner $corner $::lane_views/dfe_lane_$corner.lib }
    }
}

proc load_stage {name {corners ""}} {
    read_timing $corners
    read_db $::build/$name
    set_dont_use $::dont_use
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every STA warning met while reading the SDC stops the run, so that a name
# that matches nothing never passes as a silent no-op.
proc read_constraints {{mode func}} {
    set sdc constraints/$::level\_$mode.sdc
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} { utl::error FLW 1 "$sdc: $message" }
    set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $log]
    if {[llength $warnings]} {
        utl::error FLW 2 "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

proc check_constraints {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} { utl::error FLW 3 "check_setup is not clean:\n$log" }
}

# ------------------------------------------------------------------------------
# Parasitics model
# ------------------------------------------------------------------------------

proc set_parasitics_model {} {
    source $::platform_dir/setRC.tcl
    if {$::clock_rc_layer ne ""} { set_wire_rc -clock -layer $::clock_rc_layer }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_stage {name} {
    set report $::build/$name
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $report.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report.hold.rpt
    set handle [open $report.summary.txt w]
    puts $handle "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $handle "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $handle "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    puts $handle "cell_area_um2 [format %.1f [cell_area]]"
    puts $handle "instances [llength [[ord::get_db_block] getInsts]]"
    close $handle
}

# Standard-cell area without macros and well taps
proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Elapsed time marks in the log
set ::stage_start [clock seconds]
proc mark {label} {
    utl::info FLW 90 "$label at [expr {[clock seconds] - $::stage_start}] s"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every supply pin on its net, and each net one connected grid
proc check_supplies {} {
    global_connect
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $loose]} {
        utl::error FLW 40 "[llength $loose] supply pins unconnected, first: [lrange $loose 0 4]"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { utl::error FLW 41 "$net grid: $message" }
    }
}

# Macros unrotated where the floorplan wants them, inside the core, on the
# manufacturing grid, and with their M4 pins on M4 tracks
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set m4 [[[ord::get_db_tech] findLayer M4] getPitch]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            utl::error FLW 42 "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 43 "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { utl::error FLW 44 "$name is off the manufacturing grid" }
        if {[$master getName] eq $::sram_master} {
            if {[$inst getOrient] ne "R0"} { utl::error FLW 45 "$name is [$inst getOrient], not R0" }
            if {$y % $m4} { utl::error FLW 46 "$name pins are off the M4 tracks" }
            if {[$box xMax] != [$core xMax]} { utl::error FLW 47 "$name is not flush with the east core edge" }
        }
    }
}
