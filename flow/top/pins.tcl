# ==============================================================================
# pins.tcl
# Top pin-order table and pin placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Pin-order table
# ------------------------------------------------------------------------------

# South and north pins follow the lanes: each ADC and decision bit stands
# straight below or above the lane pin that it feeds or leaves, and each CDR
# code bit in a gap between ADC symbol columns. The west edge carries the
# rest, listed from north to south.
proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

set west [concat core_rst_n axi_rst_n axi_phase \
    [bus s_axi_awaddr 0 15] s_axi_awvalid s_axi_awready \
    [bus s_axi_wdata 0 31] [bus s_axi_wstrb 0 3] s_axi_wvalid s_axi_wready \
    [bus s_axi_bresp 0 1] s_axi_bvalid s_axi_bready \
    [bus s_axi_araddr 0 15] s_axi_arvalid s_axi_arready \
    [bus s_axi_rdata 0 31] [bus s_axi_rresp 0 1] s_axi_rvalid s_axi_rready \
    scan_en [bus scan_in 0 15] [bus scan_out 0 15]]

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set die    [$block getDieArea]
set top_y  [ord::dbu_to_microns [$die yMax]]
set size_v [list 0.018 0.270]
set size_h [list 0.270 0.024]

proc on_track {value start pitch} {
    return [expr {$start + round(($value - $start) / $pitch) * $pitch}]
}

proc put_vertical {name x y} {
    place_pin -pin_name $name -layer M3 -location [list [on_track $x 0.009 0.036] $y] \
        -pin_size $::size_v -force_to_die_boundary
}

proc put_west {name y} {
    place_pin -pin_name $name -layer M4 -location [list 0 [on_track $y 0.012 0.048]] \
        -pin_size $::size_h -force_to_die_boundary
}

proc lane_pin_x {lane pin} {
    set iterm [[$::block findInst [get_full_name [get_cells *u_lane$lane]]] findITerm $pin]
    set box [$iterm getBBox]
    return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# South and north edges
# ------------------------------------------------------------------------------

set lane_columns 24
for {set lane 0} {$lane < 8} {incr lane} {
    for {set bit 0} {$bit < 144} {incr bit} {
        put_vertical "adc_data\[[expr {144 * $lane + $bit}]\]" [lane_pin_x $lane "adc_data\[$bit\]"] 0
    }
    put_vertical "adc_valid\[$lane\]" [lane_pin_x $lane adc_valid] 0

    set west_column [lane_pin_x $lane "adc_data\[0\]"]
    set column [expr {([lane_pin_x $lane "adc_data\[6\]"] - $west_column)}]
    for {set bit 0} {$bit < 7} {incr bit} {
        set boundary [expr {$west_column + 0.9 + (3 * $bit + 1.5) * $column}]
        put_vertical "cdr_code\[[expr {7 * $lane + $bit}]\]" $boundary 0
    }

    for {set bit 0} {$bit < 48} {incr bit} {
        put_vertical "dec_data\[[expr {48 * $lane + $bit}]\]" [lane_pin_x $lane "dec_data\[$bit\]"] $top_y
    }
    put_vertical "dec_valid\[$lane\]" [lane_pin_x $lane dec_valid] $top_y
}

put_vertical core_clk [expr {[ord::dbu_to_microns [$die xMax]] / 2}] $top_y

# ------------------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------------------

set y [expr {$top_y - 2.0}]
foreach name $west {
    put_west $name $y
    set y [expr {$y - 0.192}]
}

# ------------------------------------------------------------------------------
# Completeness
# ------------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { utl::error FLW 11 "pins missing from the table: [lrange $unplaced 0 9]" }
