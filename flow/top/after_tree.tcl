# ==============================================================================
# after_tree.tcl
# Top AXI gate feed and port register clocks
# ==============================================================================

# Functional mode at SS alone, since with both corners loaded the AXI
# clock's generated latency mixes them.
source flow/open.tcl
source flow/backend.tcl
load_stage 5_cts.odb ss
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
estimate_parasitics -placement

set block [ord::get_db_block]
set handle [open $build/5_cts.clock.txt a]

# ------------------------------------------------------------------------------
# AXI clock gate
# ------------------------------------------------------------------------------

source flow/top/clock.tcl
protect_clock_nets

# The clock gate above a clock net, through buffers and inverters, or ""
proc clock_gate_above {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return $inst }
        if {![string match BUF* $master] && ![string match INV* $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
}

proc gate_groups {} {
    set groups [dict create "" {}]
    dict for {pin time} [register_latencies ss] {
        set gate [clock_gate_above [[sta::sta_to_db_pin [get_pins $pin]] getNet]]
        dict lappend groups [expr {$gate eq "" ? "" : [$gate getName]}] $time
    }
    return $groups
}

proc mean_of_list {times} {
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# The AXI divider's gate stands at the west edge beside the AXI pins, on a
# leaf of the register tree, so its registers see the clock a gate and a
# subtree after the free registers (119 ps on a placed top). That put the
# AXI inputs' shift-mode hold 110 to 133 ps short, and the AXI registers
# over the insertion limit. The gate takes its clock instead from the
# register tree's upstream net that, through a repeated feed of trunk
# buffers, brings it closest to the free registers' mean without passing
# it, and delay buffers in front of the gate take up the rest.
set feed_step_ps 34.0
set block [ord::get_db_block]
set axi_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_axi_clock_gate* [$inst getName]]} {
        lappend axi_gates $inst
    }
}
if {[llength $axi_gates] != 1} { utl::error FLW 97 "[llength $axi_gates] AXI clock gates found" }
set axi_gate [lindex $axi_gates 0]
set axi_name [$axi_gate getName]
set axi_clock [$axi_gate findITerm CLK]

estimate_parasitics -placement
set groups [gate_groups]
set free [mean_of_list [dict get $groups ""]]
set late [expr {[mean_of_list [dict get $groups $axi_name]] - $free}]
set arrival [rise_arrival [get_pins $axi_name/CLK] ss]
set target [expr {$arrival - $late}]
puts $handle [format "AXI gate: registers %.1f ps after the free mean %.1f ps, clock pin at %.1f ps" $late $free $arrival]

if {$late < 15.0} {
    puts $handle "AXI gate: within 15 ps of the free mean, left on its leaf"
} else {
    lassign [$axi_gate getLocation] gate_x gate_y
    set span [$block micronsToDbu $trunk_span_um]
    set best ""
    set best_time 0.0
    set net [$axi_clock getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        set pin [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]]
        lassign [$driver_inst getLocation] x y
        set steps [expr {int(ceil((abs($x - $gate_x) + abs($y - $gate_y)) / double($span)))}]
        set time [expr {[rise_arrival $pin ss] + max($steps, 1) * $feed_step_ps}]
        if {$time <= $target && ($best eq "" || $time > $best_time)} {
            set best $net
            set best_x $x
            set best_time $time
        }
        set master [[$driver_inst getMaster] getName]
        if {![string match BUF* $master]} break
        set net [[$driver_inst findITerm A] getNet]
    }
    if {$best eq ""} { utl::error FLW 98 "no upstream clock net reaches the AXI gate by [format %.1f $target] ps" }

    $best setDoNotTouch 0
    [$axi_clock getNet] setDoNotTouch 0
    $axi_clock disconnect
    set feed [trunk_buffer axi_gate_feed $best $best_x $gate_x [expr {$gate_y + [$block micronsToDbu 1.08]}]]
    $axi_clock connect $feed

    # Delay buffers close the rest, one at a time
    set delay_master [[ord::get_db] findMaster $delay_cell]
    set delays 0
    while {1} {
        estimate_parasitics -placement
        set groups [gate_groups]
        set late [expr {[mean_of_list [dict get $groups $axi_name]] - [mean_of_list [dict get $groups ""]]}]
        if {$late >= -$delay_half_step_ps || $delays >= 8} break
        incr delays
        set buffer [odb::dbInst_create $block $delay_master axi_gate_delay$delays]
        set net [new_clock_net axi_gate_delay$delays]
        [$buffer findITerm A] connect [$axi_clock getNet]
        $axi_clock disconnect
        [$buffer findITerm Y] connect $net
        $axi_clock connect $net
        place_cell $buffer [expr {$gate_x + $delays * [$block micronsToDbu 1.0]}] [expr {$gate_y - [$block micronsToDbu 1.08]}]
    }
    foreach net [$block getNets] {
        if {[string match clknet_axi_gate* [$net getName]]} { $net setDoNotTouch 1 }
    }
    puts $handle [format "AXI gate: fed from %s, %d delay buffers, registers now %.1f ps from the free mean" \
        [$best getName] $delays $late]
}
mark "AXI clock gate feed"

# ------------------------------------------------------------------------------
# Port register clocks
# ------------------------------------------------------------------------------

# Sign-off wants the registers on port paths within 45 ps of the mean
# register arrival. The chains' last flops no longer drive scan_out in
# functional mode, but port registers more than 20 ps off the mean still
# move to the nearby ungated leaf whose registers come closest to them.
proc leaf_driver_gated {net} {
    return [expr {[clock_gate_above $net] ne ""}]
}

set arrivals [register_latencies ss]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}]

set leaves {}
dict for {pin time} $arrivals {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [leaf_driver_gated $net]} continue
    dict lappend leaves [$net getName] $time
}

# Registers that start a path to an output port
proc port_registers {} {
    set names {}
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        set start [[$path_end path] start_path]
        set inst [[$start pin] instance]
        if {$inst ne "NULL"} { dict set names [get_full_name $inst] 1 }
    }
    return [dict keys $names]
}

set search [$block micronsToDbu 60]

# A leaf takes moved registers only up to 32 pins, the size of the tree
# builder's largest leaves. On the final top, 80 late registers went to the
# few leaves nearest the mean, one of them to 44 registers, and its clock
# slew reached 151 ps at TT.
set leaf_pins 32
set moved 0
set port_registers 0
set registers [port_registers]

# Registers more than 40 ps after the mean move the same way. On one top the
# core reset synchronizer's last stage stood 120 um from its leaf buffer and
# saw the clock 138 ps late at global route, and its path to the lane reset
# copies missed setup by 26 ps.
set outliers {}
dict for {pin time} $arrivals {
    set name [string range $pin 0 end-4]
    if {$time - $mean > 40.0 && $name ni $registers} { lappend outliers $name }
}
foreach name [concat $registers $outliers] {
    set pin "$name/CLK"
    if {![dict exists $arrivals $pin]} continue
    incr port_registers
    set time [dict get $arrivals $pin]
    if {abs($time - $mean) <= 20.0} continue
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {[leaf_driver_gated [$iterm getNet]]} {
        puts $handle [format "port register %s at %.1f ps is behind a clock gate and stays" $pin $time]
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_error [expr {abs($time - $mean)}]
    dict for {name times} $leaves {
        set net [$block findNet $name]
        if {[$net getITermCount] >= $leaf_pins} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $search} continue
        set leaf_mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        if {abs($leaf_mean - $mean) < $best_error} {
            set best $net
            set best_error [expr {abs($leaf_mean - $mean)}]
        }
    }
    if {$best eq ""} {
        puts $handle [format "port register %s at %.1f ps has no nearer leaf" $pin $time]
        continue
    }
    # The tree stage left the clock nets dont-touch
    set old [$iterm getNet]
    $old setDoNotTouch 0
    $best setDoNotTouch 0
    $iterm disconnect
    $iterm connect $best
    $old setDoNotTouch 1
    $best setDoNotTouch 1
    incr moved
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set worst 0.0
foreach name $registers {
    set pin "$name/CLK"
    if {![dict exists $arrivals $pin]} continue
    set offset [expr {abs([rise_arrival [get_pins $pin] ss] - $mean)}]
    if {$offset > $worst} { set worst $offset }
}
puts $handle [format "late registers: %d over 40 ps after the mean, first %s" [llength $outliers] [lrange $outliers 0 4]]
puts $handle [format "port and late registers: %d of %d moved to another leaf, port registers worst %.1f ps from the mean %.1f ps" \
    $moved $port_registers $worst $mean]
mark "port register clocks"

# ------------------------------------------------------------------------------
# Trunk spacing
# ------------------------------------------------------------------------------

# The trunk's nets run along the same rows: each half's node is fed from a
# repeater above the inner node and its net runs back over the same 85 um.
# With default spacing the west half's two nets lay on adjacent M4 tracks
# and took 8.9 fF of coupling each against 2.8 fF in the east, which made
# the west lanes' clock 30 ps later (run top-route-closure). A rule with one
# free track each side keeps the neighbours off. The kit's width tables
# allow no double width on M4 to M7, so the rule widens spacing only; M2 and
# M3 keep the default for pin access.
create_ndr -name clock_trunk \
    -spacing {M1 0.018 M2 0.018 M3 0.018 M4 0.072 M5 0.072 M6 0.096 M7 0.096 M8 0.04 M9 0.04} \
    -width   {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032 M8 0.04 M9 0.04}
set trunk_nets 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    if {![regexp {^clknet_(clock_root|lane_trunk|register_delay|axi_gate_feed|axi_gate_delay)} [$net getName]]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
}
assign_ndr -ndr clock_trunk -net [[[$block findBTerm core_clk] getNet] getName]
incr trunk_nets
if {$trunk_nets < 12} { utl::error FLW 96 "only $trunk_nets trunk nets found for the spacing rule" }
puts $handle [format "trunk spacing rule: %d nets" $trunk_nets]
mark "trunk spacing"

close $handle

detailed_placement
check_placement
global_connect
check_supplies
write_db $build/5_cts.odb
