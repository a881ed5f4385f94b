# ==============================================================================
# hold_recovery.tcl
# Surplus hold buffers on a routed lane's input paths
# ==============================================================================

# Sourced by flow/eco.tcl on the lane, with both corners loaded and the
# routed lane's extracted SPEF read. It leaves hold_recovered, the list of
# buffers taken out.
#
# The tree stage repairs hold on estimated clock wires. On the final lane of
# the build of commit 8ca1899 they put the registers' mean arrival at FF at
# 221.1 ps and the spread at 103.3 ps, where extraction of the routed lane
# read 195.7 and 66.2 ps. The input ports are timed from the registers'
# mean arrival, so a register at the late end of the tree took hold buffers
# for the estimated spread: cap_arm reached its register through eleven,
# which left 89.7 ps of hold at FF after the route, and flat timing of the
# top read the engine's arm path into that register 23.8 ps short of setup
# at SS (run rebuild-6547f55).
#
# Here, on the extracted wires, a hold buffer that an input port reaches
# through buffers alone is taken out where the worst hold slack through its
# output, less its own delay on that path, keeps recovery_margin at both
# corners. The buffers are taken in the order the walk from the ports meets
# them, and the timing is updated after each. The merged net keeps the
# wires of the surviving half until the block is routed again, which reads
# its arrival early and so its hold slack low. The margin is the tree and
# route stages' hold target of 14 ps and 6 ps for the full route that
# follows. Scan and reset inputs keep their buffers, since their shift-mode
# hold and their recovery and removal are not timed in this session; the
# data and control inputs have the same budgets in both modes.

set recovery_margin 20.0
set recovery_ports  {adc_* cfg_* cap_* stat_sel*}

# Hold buffers reached from the named input ports through buffers only, in
# the order of the walk, each with its port
proc hold_recovery_candidates {ports} {
    set found {}
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set name [$bterm getName]
        set keep 0
        foreach pattern $ports { if {[string match $pattern $name]} { set keep 1 } }
        if {!$keep} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![string match BUF* $master] && ![string match HB* $master]} continue
                if {[regexp {^hold[0-9]+$} [$inst getName]] && ![dict exists $found [$inst getName]]} {
                    dict set found [$inst getName] $name
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

# Worst hold slack through a buffer's output at a corner, and the buffer's
# delay on that path; empty where no hold path runs through it
proc hold_recovery_slack {name corner} {
    set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -corner $corner]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    set at_input {}
    set at_output {}
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/A"} { set at_input  [get_property $point arrival] }
        if {$pin eq "$name/Y"} { set at_output [get_property $point arrival] }
    }
    if {$at_input eq "" || $at_output eq ""} {
        utl::error FLW 130 "$name: no arrival at its pins on its worst hold path at $corner"
    }
    return [list [get_property $path slack] [expr {$at_output - $at_input}]]
}

proc hold_recovery {ports margin corners} {
    set block [ord::get_db_block]
    set candidates [hold_recovery_candidates $ports]
    set removed {}
    # The fast corner first, where hold binds
    set corners [lsort -unique $corners]
    dict for {name port} $candidates {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        # A port's own net stays as it is, so that the port's load is kept
        set port_net 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[llength [$net getBTerms]]} { set port_net 1 }
        }
        if {$port_net} continue
        set fits 1
        set delays {}
        foreach corner $corners {
            set found [hold_recovery_slack $name $corner]
            if {![llength $found]} { set fits 0; break }
            lassign $found slack delay
            if {$slack - $delay < $margin} { set fits 0; break }
            lappend delays $corner [format %.1f $delay]
        }
        if {!$fits} continue
        # The buffer's loads move to its input net, and the buffer and its
        # output net are destroyed: remove_buffers refused them with RSZ-0097
        # (not a buffer, a feed-through or constrained), which none of them is
        set in_net  [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $in_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        lappend removed $name
        utl::info FLW 132 "hold recovery: $name on $port, $delays"
    }
    utl::info FLW 133 "hold recovery: [llength $removed] of [dict size $candidates] hold buffers on input paths taken out"
    return $removed
}

set hold_recovered [hold_recovery $recovery_ports $recovery_margin $corners]
