# ==============================================================================
# place.tcl
# Top placement steps: CDR code runs down the channels
# ==============================================================================

# Each CDR code bit leaves its lane on the north edge and the die on the
# south edge. A strip buffer above the channel west of the lane drives a run
# straight down the channel to the port buffer in the band below it. Left
# to repair, the run wandered through the strip and a channel with two
# repeaters and missed the port budget by 75 ps. Runs placed over the lanes
# found no vertical capacity there at global route, although M7 is free of
# the lane's obstructions, and stayed overflowed. Unbuffered, the 222 um run
# read 0.79 ns of slew at the port buffer in sign-off, so it has two
# repeaters in the channel, at a third and two thirds of its height.
set block [ord::get_db_block]
set run_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set core [$block getCoreArea]
set band_y [expr {[$core yMin] + [$block micronsToDbu 0.54]}]
set site [$block micronsToDbu 0.054]
set row [$block micronsToDbu 0.27]
set runs 0
set lane_master [[ord::get_db] findMaster dfe_lane]

proc place_on_grid {inst x y} {
    $inst setLocation [expr {$x / $::site * $::site}] [expr {$y / $::row * $::row}]
    $inst setPlacementStatus PLACED
}

# Repeaters between a run's driver and its net, evenly from y_from to y_to
proc repeat_run {name driver run x y_from y_to} {
    set block [ord::get_db_block]
    set output [$driver findITerm Y]
    $output disconnect
    set net [odb::dbNet_create $block ${name}_segment0]
    $output connect $net
    set segments [list $net]
    for {set step 1} {$step <= 2} {incr step} {
        set repeater [odb::dbInst_create $block $::run_master ${name}_repeater$step]
        [$repeater findITerm A] connect $net
        if {$step < 2} {
            set net [odb::dbNet_create $block ${name}_segment$step]
            lappend segments $net
        } else {
            set net $run
        }
        [$repeater findITerm Y] connect $net
        place_on_grid $repeater $x [expr {$y_from + ($y_to - $y_from) * $step / 3}]
    }
    foreach segment $segments { $segment setDoNotTouch 1 }
}

foreach bterm [$block getBTerms] {
    if {![string match cdr_code* [$bterm getName]]} continue
    set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
    set run [[$port_buffer findITerm A] getNet]
    set lane_pin [$run getFirstOutput]
    if {$lane_pin eq "NULL" || [[[$lane_pin getInst] getMaster] getName] ne "dfe_lane"} {
        utl::error FLW 40 "[$bterm getName]: the port buffer is not fed by a lane pin"
    }

    # Bus brackets stay out of the new names. While these cells were named
    # cdr_code[N]_strip, sign-off found 112 nets without full parasitics,
    # the nets on them, and with plain names it finds none.
    regexp {\[(\d+)\]} [$bterm getName] -> bit
    set strip_buffer [odb::dbInst_create $block $run_master cdr_code${bit}_strip]
    set lane_net [odb::dbNet_create $block cdr_code${bit}_lane]
    $lane_pin disconnect
    $lane_pin connect $lane_net
    [$strip_buffer findITerm A] connect $lane_net
    [$strip_buffer findITerm Y] connect $run

    set pin [$lane_pin getBBox]
    set channel_x [expr {[[[$lane_pin getInst] getBBox] xMin] - [$block micronsToDbu 3.0]}]
    place_on_grid $strip_buffer $channel_x [expr {[$pin yMax] + [$block micronsToDbu 1.5]}]
    place_on_grid $port_buffer $channel_x $band_y
    repeat_run cdr_code$bit $strip_buffer $run $channel_x [expr {[$pin yMax] + [$block micronsToDbu 1.5]}] $band_y
    $run setDoNotTouch 1
    incr runs
}
utl::info FLW 41 "$runs CDR code runs down the channels"

# Each lane's ADC valid is gated by its power control state in the strip
# (adc_valid & lane_running). Left to placement and repair, the gate stood
# in a channel at mid-height, its repeaters in two channels, and the wire
# between them ran round the lane: -302.3 ps at global route on lane 7. The
# state now leaves the strip through a buffer above the channel west of the
# lane and runs down the channel, repeated like the CDR code, to the gate,
# which stands in the band under the lane's adc_valid pin, next to the port
# and its buffer.
proc driven_by_port {net name} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $name} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
}

set gates 0
foreach lane_inst [$block getInsts] {
    if {[[$lane_inst getMaster] getName] ne "dfe_lane"} continue
    regexp {u_lane(\d+)} [$lane_inst getName] -> lane
    set lane_pin [$lane_inst findITerm adc_valid]
    set driver [[$lane_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} { utl::error FLW 42 "[$lane_inst getName]/adc_valid has no driver" }
    set gate [$driver getInst]
    set controls {}
    set from_port 0
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[driven_by_port [$iterm getNet] "adc_valid\[$lane\]"]} {
            incr from_port
        } else {
            lappend controls $iterm
        }
    }
    if {$from_port != 1 || [llength $controls] != 1} {
        utl::error FLW 43 "[$gate getName] ([[$gate getMaster] getName]) is not a two-input gate of adc_valid\[$lane\] and one control"
    }
    set control [lindex $controls 0]
    set strip_buffer [odb::dbInst_create $block $run_master adc_valid_gate$lane\_strip]
    set run [odb::dbNet_create $block adc_valid_gate$lane\_run]
    [$strip_buffer findITerm A] connect [$control getNet]
    $control disconnect
    $control connect $run
    [$strip_buffer findITerm Y] connect $run

    set lane_box [$lane_inst getBBox]
    set pin [$lane_pin getBBox]
    set channel_x [expr {[$lane_box xMin] - [$block micronsToDbu 3.0]}]
    place_on_grid $strip_buffer $channel_x [expr {[$lane_box yMax] + [$block micronsToDbu 1.5]}]
    place_on_grid $gate [$pin xMin] [expr {$band_y + 2 * $row}]
    repeat_run adc_valid_gate$lane $strip_buffer $run $channel_x [expr {[$lane_box yMax] + [$block micronsToDbu 1.5]}] $band_y

    # Repair would swap the gate's inputs and so take the run apart
    # (ODB-0372), so the gate stays as placed. The strip buffer stays free,
    # since repair_design stops on a net with a dont-touch load (RSZ-3006).
    $run setDoNotTouch 1
    $gate setDoNotTouch 1
    incr gates
}
if {$gates != 8} { utl::error FLW 44 "$gates lane ADC valid gates found" }
utl::info FLW 45 "$gates lane ADC valid gates in the band, fed down the channels"

# ------------------------------------------------------------------------------
# Scan inputs
# ------------------------------------------------------------------------------

# Each scan_in port feeds the first of its lane's chains, up to 615 um east
# of the west edge. Left to repair, the run to lane 7 of the base top of run
# hold-recovery ended in a BUFx6f that drove 118 um of M4 to the lane pin
# (268.3 ps of slew at SS in sign-off, against 250 ps), and its setup in
# functional mode missed by 15.1 ps. Each run now leaves its port buffer
# through BUFx12f repeaters at most 50 um apart along the strip, 3 um above
# the lanes' north edge, placed here and held. The last net, to the lane
# pin, stays free for hold repair in shift mode.
set repeat_pitch [$block micronsToDbu 50.0]
set scan_runs 0
set scan_repeaters 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set port_buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} { set port_buffer [$iterm getInst] }
    }
    if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
        utl::error FLW 50 "[$bterm getName] has no port buffer"
    }
    set output [$port_buffer findITerm Y]
    set run [$output getNet]
    set loads {}
    foreach iterm [$run getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne $lane_master} {
        utl::error FLW 51 "[$bterm getName] does not feed one lane pin alone"
    }
    set lane_pin [lindex $loads 0]
    set pin [$lane_pin getBBox]
    lassign [$port_buffer getLocation] x_from
    set x_to [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {[$pin yMax] + [$block micronsToDbu 3.0]}]
    set steps [expr {max(1, int(ceil(double($x_to - $x_from) / $repeat_pitch)))}]
    set net [odb::dbNet_create $block scan_in${chain}_segment0]
    $output disconnect
    $output connect $net
    for {set step 1} {$step < $steps} {incr step} {
        set repeater [odb::dbInst_create $block $run_master scan_in${chain}_repeater$step]
        [$repeater findITerm A] connect $net
        $net setDoNotTouch 1
        set net [odb::dbNet_create $block scan_in${chain}_segment$step]
        [$repeater findITerm Y] connect $net
        place_on_grid $repeater [expr {$x_from + ($x_to - $x_from) * $step / $steps}] $y
        incr scan_repeaters
    }
    # The run's last net takes over the lane pin from the port buffer's net
    $lane_pin disconnect
    $lane_pin connect $net
    odb::dbNet_destroy $run
    incr scan_runs
}
if {$scan_runs != 16} { utl::error FLW 52 "$scan_runs scan input runs for 16 chains" }
utl::info FLW 53 "$scan_runs scan input runs with $scan_repeaters repeaters along the strip"

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

# Each scan_out leaves through an AND gate with scan_en ahead of its port
# buffer. The outputs carry no data in functional mode, and without the gate
# each chain's last flop counted as a port register there, up to 152 ps
# from the mean register arrival on a routed top.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set scan_enable [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$scan_enable eq ""} { utl::error FLW 46 "scan_en has no port buffer" }
set scan_gates 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { utl::error FLW 47 "[$bterm getName] has no driver" }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set chain_end [$input getNet]
    set gated [odb::dbNet_create $block scan_out_gated$chain]
    $input disconnect
    $input connect $gated
    set gate [odb::dbInst_create $block $and_master scan_out_gate$chain]
    [$gate findITerm A] connect $chain_end
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    lassign [$buffer getLocation] x y
    place_on_grid $gate $x $y
    incr scan_gates
}
if {$scan_gates != 16} { utl::error FLW 48 "$scan_gates scan output gates for 16 chains" }
utl::info FLW 49 "$scan_gates scan outputs gated by scan_en"
