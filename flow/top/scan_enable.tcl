# ==============================================================================
# scan_enable.tcl
# Top scan enable distribution after the tree
# ==============================================================================

# The tree stage buffers scan_en with repair_design, which on the top strip
# strung its 82 buffers into one line: in run reset-lead the lane 7 pin was
# the 46th buffer from the port (4.5 ns at SS with sign-off's parasitics),
# and flat shift-mode timing missed setup at the lane 7 clock gates' SE pins
# by 419.3 ps (base) and 949.9 ps (final). This session takes that tree out
# and lays a planned one in its place: a trunk of repeaters along the middle
# of the strip, one for each 50 um column, each feeding a branch buffer at
# the centre of its column's loads above and below the trunk, and one branch
# buffer above each lane's scan_en pin. The trunk nets are held; repair then
# buffers the branch nets, which each span one column. The tree from the
# tree stage is left there, since that stage also builds the lanes' own
# tree and its script is a lane stage input.

source flow/open.tcl
source flow/backend.tcl
load_stage 5_cts.odb
set ::clock_tree_built 1
read_constraints func
set_parasitics_model

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master  [$db findMaster BUFx12f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
set lane_master   [$db findMaster BUFx4f_ASAP7_75t_L]
set column [$block micronsToDbu 50.0]
set site [$block micronsToDbu 0.054]
set row [$block micronsToDbu 0.27]

proc place_on_grid {inst x y} {
    $inst setLocation [expr {$x / $::site * $::site}] [expr {$y / $::row * $::row}]
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# The tree from the tree stage
# ------------------------------------------------------------------------------

set port_net [[$block findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        if {$port_buffer ne ""} { utl::error FLW 140 "scan_en drives more than its port buffer" }
        set port_buffer [$iterm getInst]
    }
}
if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    utl::error FLW 141 "scan_en has no port buffer"
}
set root [[$port_buffer findITerm Y] getNet]

# Every load below the port buffer, through the buffers that repair added.
# An inverter would turn the enable over and is not expected there.
set sinks {}
set old_buffers {}
set old_nets {}
set frontier [list $root]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net ne $root} { lappend old_nets $net }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} { utl::error FLW 142 "scan_en tree holds an inverter, [$inst getName]" }
        if {[string match BUF* $master] && ![$inst isDoNotTouch]} {
            lappend old_buffers $inst
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend frontier $out }
        } else {
            lappend sinks $iterm
        }
    }
}
set lane_pins {}
set cell_sinks {}
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "dfe_lane"} {
        lappend lane_pins $iterm
    } else {
        lappend cell_sinks $iterm
    }
}
if {[llength $lane_pins] != 8} { utl::error FLW 143 "scan_en reaches [llength $lane_pins] lane pins, not 8" }
if {[llength $cell_sinks] < 16} { utl::error FLW 144 "scan_en reaches only [llength $cell_sinks] cell pins" }

foreach iterm $sinks { $iterm disconnect }
foreach inst $old_buffers { odb::dbInst_destroy $inst }
foreach net $old_nets { odb::dbNet_destroy $net }
utl::info FLW 145 "scan_en: [llength $old_buffers] buffers of the tree stage removed, [llength $sinks] loads"

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The strip runs from the lanes' north edge to the core's. The trunk lies
# along its middle, from the port buffer at the west edge.
set core [$block getCoreArea]
set strip_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dfe_lane"} {
        set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
    }
}
set trunk_y [expr {($strip_bottom + [$core yMax]) / 2}]

# Loads by column
set columns [dict create]
foreach iterm $sinks {
    if {[lsearch -exact $lane_pins $iterm] >= 0} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        lassign [[$iterm getInst] getLocation] x
    }
    dict lappend columns [expr {max(0, ($x - [$core xMin]) / $column)}] $iterm
}
set last [tcl::mathfunc::max {*}[dict keys $columns]]

set net $root
set trunk_nets {}
set branches 0
set lane_buffers 0
for {set k 0} {$k <= $last} {incr k} {
    set repeater [odb::dbInst_create $block $trunk_master scan_en_trunk$k]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block scan_en_trunk$k]
    [$repeater findITerm Y] connect $net
    lappend trunk_nets $net
    place_on_grid $repeater [expr {[$core xMin] + $k * $column + $column / 2}] $trunk_y
    if {![dict exists $columns $k]} continue

    # A branch for the cell loads above the trunk, one for those below,
    # and one for each lane pin
    set groups [dict create north {} south {}]
    foreach iterm [dict get $columns $k] {
        if {[[[$iterm getInst] getMaster] getName] eq "dfe_lane"} {
            set box [$iterm getBBox]
            set name [[$iterm getInst] getName]
            set buffer [odb::dbInst_create $block $lane_master scan_en_${name}_branch]
            set branch [odb::dbNet_create $block scan_en_${name}_branch]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            $iterm connect $branch
            place_on_grid $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$strip_bottom + [$block micronsToDbu 1.5]}]
            incr lane_buffers
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups [expr {$y >= $trunk_y ? "north" : "south"}] $iterm
    }
    dict for {side loads} $groups {
        if {![llength $loads]} continue
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block $branch_master scan_en_branch${k}_$side]
        set branch [odb::dbNet_create $block scan_en_branch${k}_$side]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        foreach iterm $loads { $iterm connect $branch }
        place_on_grid $buffer [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        incr branches
    }
}
foreach net $trunk_nets { $net setDoNotTouch 1 }
if {$lane_buffers != 8} { utl::error FLW 146 "$lane_buffers lane branch buffers for 8 lanes" }
utl::info FLW 147 "scan_en: [llength $trunk_nets] trunk repeaters, $branches column branches, $lane_buffers lane branches"

# ------------------------------------------------------------------------------
# Branch repair
# ------------------------------------------------------------------------------

# As in the tree stage, the enable's case analysis is lifted while repair
# buffers its nets, and the clock nets are held
protect_clock_nets
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
read_constraints func
detailed_placement
check_placement
mark "scan_en distribution"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Buffers between the port buffer and each load, and the latest arrival at
# the lane pins and at any load over the loaded corners, from the port with
# no input delay
proc load_depth {iterm root} {
    set depth 0
    set net [$iterm getNet]
    while {$net ne $root} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return -1 }
        set net [[[$driver getInst] findITerm A] getNet]
        incr depth
    }
    return $depth
}
set_input_delay -clock core_clk 0 [get_ports scan_en]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set worst_depth 0
set worst_lane 0.0
set worst_load 0.0
foreach iterm $sinks {
    set depth [load_depth $iterm $root]
    if {$depth < 0} { utl::error FLW 148 "[[$iterm getInst] getName] is not reached from the scan_en port buffer" }
    set worst_depth [expr {max($worst_depth, $depth)}]
}
set handle [open $build/5_cts.scan_en.txt w]
foreach iterm $sinks {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival in {"" INF -INF}} { utl::error FLW 149 "$name has no arrival from scan_en" }
    if {[[[$iterm getInst] getMaster] getName] eq "dfe_lane"} {
        set worst_lane [expr {max($worst_lane, $arrival)}]
        puts $handle [format "lane pin %-24s %3d buffers, %.1f ps" $name [load_depth $iterm $root] $arrival]
    }
    set worst_load [expr {max($worst_load, $arrival)}]
}
puts $handle [format "scan_en: %d loads, %d buffers at most from the port buffer, latest lane pin %.1f ps, latest load %.1f ps (estimated wires, both corners' worst)" \
    [llength $sinks] $worst_depth $worst_lane $worst_load]
close $handle

global_connect
check_supplies
write_db $build/5_cts.odb
