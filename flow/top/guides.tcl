# ==============================================================================
# guides.tcl
# CDR code runs on M7 and M6: route guides written over the global route's
# ==============================================================================

# Sourced by the route and ECO stages between the global and the detailed
# route. The global router puts each CDR code run's vertical nets on M3 (77
# um each, 37 ohm/um in the base top of run hold-recovery) and its band net
# on M2, since nothing there needs the upper layers for a two-pin net; the
# run then took 237 ps from the lane pin to the port at SS in sign-off
# against the 105 ps that the lane's output budget leaves it. The detailed
# router keeps to a net's guides, so each net of a run, from the strip
# buffer to the port, gets guides of its own: a via stack over its driver's
# cell, an M7 column down the channel, an M6 row along the band where the
# net turns, and a via stack down to its load. Columns and rows are three
# grid cells wide, since a lane's seven runs share one channel. The platform's wire model
# gives M7 12.5 ohm/um and M6 11.9 ohm/um.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} { utl::error FLW 110 "no global-route cell grid: guides need a global route" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die    [$block getDieArea]

# Index of the grid cell that holds a coordinate
proc gcell_index {grid value} {
    set low 0
    set high [expr {[llength $grid] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $grid $middle] <= $value} { set low $middle } else { set high [expr {$middle - 1}] }
    }
    return $low
}

# Box of grid cells x0..x1 by y0..y1, clipped to the grid
proc gcell_box {x0 y0 x1 y1} {
    set x0 [expr {max(0, $x0)}]
    set y0 [expr {max(0, $y0)}]
    set x1 [expr {min([llength $::grid_x] - 1, $x1)}]
    set y1 [expr {min([llength $::grid_y] - 1, $y1)}]
    set xmax [expr {$x1 + 1 < [llength $::grid_x] ? [lindex $::grid_x [expr {$x1 + 1}]] : [$::die xMax]}]
    set ymax [expr {$y1 + 1 < [llength $::grid_y] ? [lindex $::grid_y [expr {$y1 + 1}]] : [$::die yMax]}]
    return [odb::new_Rect [lindex $::grid_x $x0] [lindex $::grid_y $y0] $xmax $ymax]
}

proc layer {level} { return [$::tech findRoutingLayer $level] }

# Via stack on one grid cell from routing level low to high; each box is a
# via guide up to the next level, and the top one a wire guide
proc guide_stack {net x y low high} {
    for {set level $low} {$level <= $high} {incr level} {
        set via [expr {$level < $high ? $level + 1 : $level}]
        odb::dbGuide_create $net [layer $level] [layer $via] [gcell_box $x $y $x $y] 0
    }
}

# Centre and routing level of a net's pin
proc pin_point {term} {
    if {[string match *dbBTerm* $term]} {
        set pin [lindex [$term getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set level [[$box getTechLayer] getRoutingLevel]
    } else {
        set box [$term getBBox]
        set level 1
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $level]
}

set m6 [[$tech findLayer M6] getRoutingLevel]
set m7 [[$tech findLayer M7] getRoutingLevel]
set guided 0
foreach strip [$block getInsts] {
    if {![regexp {^cdr_code(\d+)_strip$} [$strip getName] -> bit]} continue
    set driver [$strip findITerm Y]
    # Follow the run through its single-load nets to the port
    while {1} {
        set net [$driver getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        set bterms [$net getBTerms]
        if {[llength $loads] + [llength $bterms] != 1} {
            utl::error FLW 111 "[$net getName] on the run of cdr_code\[$bit\] has [expr {[llength $loads] + [llength $bterms]}] loads"
        }
        set load [expr {[llength $loads] ? [lindex $loads 0] : [lindex $bterms 0]}]
        lassign [pin_point $driver] dx dy dlevel
        lassign [pin_point $load] lx ly llevel
        set gx0 [gcell_index $grid_x $dx]
        set gy0 [gcell_index $grid_y $dy]
        set gx1 [gcell_index $grid_x $lx]
        set gy1 [gcell_index $grid_y $ly]
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        if {$gy0 != $gy1} {
            # M7 down from the driver, M6 along the load's row
            guide_stack $net $gx0 $gy0 $dlevel $m7
            odb::dbGuide_create $net [layer $m7] [layer $m7] \
                [gcell_box [expr {$gx0 - 1}] [expr {min($gy0, $gy1)}] [expr {$gx0 + 1}] [expr {max($gy0, $gy1)}]] 0
            if {$gx0 != $gx1} {
                odb::dbGuide_create $net [layer $m6] [layer $m7] [gcell_box $gx0 $gy1 $gx0 $gy1] 0
                odb::dbGuide_create $net [layer $m6] [layer $m6] \
                    [gcell_box [expr {min($gx0, $gx1)}] [expr {$gy1 - 1}] [expr {max($gx0, $gx1)}] [expr {$gy1 + 1}]] 0
                guide_stack $net $gx1 $gy1 $llevel $m6
            } else {
                guide_stack $net $gx1 $gy1 $llevel $m7
            }
        } else {
            # Along one row: M6 from stack to stack
            guide_stack $net $gx0 $gy0 $dlevel $m6
            odb::dbGuide_create $net [layer $m6] [layer $m6] \
                [gcell_box [expr {min($gx0, $gx1)}] [expr {$gy0 - 1}] [expr {max($gx0, $gx1)}] [expr {$gy0 + 1}]] 0
            guide_stack $net $gx1 $gy1 $llevel $m6
        }
        incr guided
        if {[llength $bterms]} break
        set driver [[$load getInst] findITerm Y]
        if {$driver eq "NULL"} {
            utl::error FLW 112 "[[$load getInst] getName] on the run of cdr_code\[$bit\] is not a buffer"
        }
    }
}
if {$guided == 0} { utl::error FLW 113 "no CDR code run found for guides" }
utl::info FLW 114 "$guided nets of the CDR code runs guided on M7 and M6"
