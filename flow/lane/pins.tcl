# ==============================================================================
# pins.tcl
# Lane pin-order table and pin placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Pin-order table
# ------------------------------------------------------------------------------

# The datapath runs as 24 symbol columns from south to north. Symbol j of the
# ADC word enters at the foot of column j and its decision leaves at the head
# of the same column. Other north pins fill the free slots: the west group
# from the west corner, the east group from the east corner, the centre group
# about the middle.
set symbols 24

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

set north_west [concat \
    [bus scan_in 0 7] \
    [bus cfg_ffe_coef 0 31] [bus cfg_tap_h1 0 7] [bus cfg_tap_tail 0 31] \
    [bus cfg_thresh 0 29] [bus cfg_dlev 0 8] \
    [bus cfg_cdr_kp 0 2] [bus cfg_cdr_ki 0 2] cfg_cdr_hold cfg_precode_en]
set north_centre [concat rst_n core_clk dec_valid [bus cdr_code 0 6]]
set north_east [concat \
    [bus scan_out 0 7] scan_en \
    cap_arm cap_busy cap_full cap_rd_req [bus cap_rd_word 0 6] [bus cap_rd_seg 0 2] \
    cap_rd_ack cap_rd_valid [bus cap_rd_data 0 31] \
    [bus stat_sel 0 2] [bus stat_data 0 31]]

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

set pin_layer   M3
set track_start 0.009
set track_pitch 0.036
set pin_size    [list 0.018 0.270]

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set span   [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]
set column [expr {$span / $symbols}]
set top_y  [ord::dbu_to_microns [[$block getDieArea] yMax]]

proc on_track {x} {
    return [expr {$::track_start + round(($x - $::track_start) / $::track_pitch) * $::track_pitch}]
}

proc put {name x y} {
    place_pin -pin_name $name -layer $::pin_layer -location [list [on_track $x] $y] \
        -pin_size $::pin_size -force_to_die_boundary
}

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------

# Six bits a symbol at 0.36 um, bit 0 to the west; the valid bit sits on the
# boundary between symbols 11 and 12.
for {set j 0} {$j < $symbols} {incr j} {
    set centre [expr {$core_x + ($j + 0.5) * $column}]
    for {set bit 0} {$bit < 6} {incr bit} {
        put "adc_data\[[expr {6 * $j + $bit}]\]" [expr {$centre + ($bit - 2.5) * 0.360}] 0
    }
}
put adc_valid [expr {$core_x + $symbols / 2 * $column}] 0

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------

# Slots every 0.18 um. Decision bits of symbol j take the two slots at the
# centre of column j, then the centre, west and east groups fill what is left.
set slot_pitch 0.180
set slots [expr {int($span / $slot_pitch)}]
set slot_x0 [expr {$core_x + ($span - ($slots - 1) * $slot_pitch) / 2}]
set free [lrepeat $slots 1]

proc take_slot {name slot} {
    lset ::free $slot 0
    put $name [expr {$::slot_x0 + $slot * $::slot_pitch}] $::top_y
}

for {set j 0} {$j < $symbols} {incr j} {
    set centre [expr {$core_x + ($j + 0.5) * $column}]
    set slot [expr {int(round(($centre - $slot_x0) / $slot_pitch - 0.5))}]
    take_slot "dec_data\[[expr {2 * $j}]\]" $slot
    take_slot "dec_data\[[expr {2 * $j + 1}]\]" [expr {$slot + 1}]
}

proc fill {names slot step} {
    foreach name $names {
        while {![lindex $::free $slot]} { incr slot $step }
        take_slot $name $slot
    }
}

fill $north_centre [expr {$slots / 2 - [llength $north_centre] / 2}] 1
fill $north_west 0 1
fill [lreverse $north_east] [expr {$slots - 1}] -1

# ------------------------------------------------------------------------------
# Completeness
# ------------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { utl::error FLW 11 "pins missing from the table: $unplaced" }
