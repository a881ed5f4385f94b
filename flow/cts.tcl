# ==============================================================================
# cts.tcl
# Clock tree, timing repair and legalization
# ==============================================================================

source flow/open.tcl
source flow/backend.tcl
load_stage 4_place.odb
read_constraints func
set_parasitics_model

set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers 0.25

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own and clocks them
# well ahead of the flops. Their clock pins come off the net here and are hung
# on a register leaf next to them once the tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# ------------------------------------------------------------------------------
# Lane clock gates at the top
# ------------------------------------------------------------------------------

# The lane gates come off core_clk so that the tree below is the top
# registers' alone. The trunk to the gates is built after it.
if {$level eq "top"} {
    source flow/top/clock.tcl
    set lane_gates [lane_clock_gates]
    detach_lane_gates $lane_gates
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The root nets keep the default rule. The builder's own balancing against
# the clock gates is left out, because it put 115 ps of delay buffers in
# front of the lane's whole register tree to wait for the gates' branches.
# The gates are balanced within the tree instead, below. A non-default rule on them stopped
# repair_timing after the tree with ODB-0445 on this platform. Clusters of 30
# within 60 um and half the balancing delay buffers took the latest flop
# from 367 to 347 ps and the spread from 63 to 34 ps at SS.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 60 \
    -no_insertion_delay \
    -apply_ndr none \
    -repair_clock_nets
mark "clock tree"

if {$level eq "top"} {
    build_lane_trunk $lane_gates
    mark "lane clock trunk"
}

# ------------------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------------------

# Each SRAM takes its own leaf net, the one whose buffer stands nearest its
# clock pin, so that it sees the flops' latency over a short wire. Leaves
# behind a clock gate are passed over.
proc behind_gate {inst} {
    while {1} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![string match BUF* $master] && ![string match INV* $master]} { return 0 }
    }
}

proc register_leaves {} {
    set leaves {}
    foreach register [sta::all_registers -clock_pins] {
        set net [sta::sta_to_db_net [$register net]]
        if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {[behind_gate [$driver getInst]]} continue
        dict set leaves [$net getName] [list $net [$driver getInst]]
    }
    return $leaves
}

set leaves [register_leaves]
foreach name [dict keys $sram_clocks] {
    set inst [$block findInst $name]
    set pin [[$inst findITerm clk] getBBox]
    set best ""
    dict for {leaf entry} $leaves {
        lassign $entry net buffer
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    [$inst findITerm clk] connect [lindex [dict get $leaves $best] 0]
    dict unset leaves $best
    utl::info FLW 60 "$name clock on $best"
}

# ------------------------------------------------------------------------------
# Leaves across the SRAMs
# ------------------------------------------------------------------------------

# The builder can give one leaf flops on both sides of the SRAM pair. The
# wire then runs around the macros and the flops see over 100 ps of slew at
# TT (capture write history behind _92359_). Such a leaf is split at the
# widest gap between its sinks, and the far group gets a twin buffer on the
# same parent net, so that both groups keep the leaf's depth.
set leaf_span [$block micronsToDbu 80]
set twins 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        lappend sinks [list [$box yMin] [$box xMin] $iterm]
    }
    if {[llength $sinks] < 4} continue
    set sinks [lsort -integer -index 0 $sinks]
    set span [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
    if {$span <= $leaf_span} continue

    set cut 1
    set widest 0
    for {set i 1} {$i < [llength $sinks]} {incr i} {
        set gap [expr {[lindex $sinks $i 0] - [lindex $sinks [expr {$i - 1}] 0]}]
        if {$gap > $widest} { set widest $gap; set cut $i }
    }
    set south [lrange $sinks 0 [expr {$cut - 1}]]
    set north [lrange $sinks $cut end]
    lassign [$buffer getLocation] buffer_x buffer_y
    set far [expr {abs($buffer_y - [lindex $south 0 0]) < abs($buffer_y - [lindex $north end 0]) ? $north : $south}]

    set sum_x 0
    set sum_y 0
    foreach sink $far {
        set sum_y [expr {$sum_y + [lindex $sink 0]}]
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
    }
    set name [$buffer getName]_twin
    set twin [odb::dbInst_create $block [$buffer getMaster] $name]
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach sink $far {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $twin_net
    }
    $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $twin setPlacementStatus PLACED
    utl::info FLW 61 "[$net getName]: [llength $far] of [llength $sinks] sinks on $name"
    incr twins
}
utl::info FLW 62 "$twins clock leaves split"

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which only exists now
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Leaf slew
# ------------------------------------------------------------------------------

# Sign-off limits clock slew at TT to 60 ps. The routed lane of run
# lane-route-balanced read 96.7 ps at 63 register clock pins, on leaves
# whose estimated slew after the tree was already the highest (up to 112 ps
# at SS, 107 ps at TT, for leaves of 18 to 31 sinks over up to 41 um). A
# leaf over 50 ps at SS, about 37 ps at TT, is split in two across its
# longer side: a twin buffer on the same parent net takes half of the
# sinks, and each buffer stands at the centre of its half, so that both
# halves keep the leaf's depth.
set leaf_slew_limit 50.0
set leaf_splits 0
proc slow_leaves {limit} {
    set worst {}
    foreach pin [sta::all_registers -clock_pins] {
        set net [sta::sta_to_db_net [$pin net]]
        if {$net eq "NULL"} continue
        set slew [get_property $pin slew_max]
        set name [$net getName]
        if {![dict exists $worst $name] || [dict get $worst $name] < $slew} { dict set worst $name $slew }
    }
    set leaves {}
    dict for {name slew} $worst {
        if {$slew <= $limit} continue
        set net [[ord::get_db_block] findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lappend leaves $net
    }
    return $leaves
}

proc centre_of {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        set box [$sink getBBox]
        set sum_x [expr {$sum_x + [$box xMin]}]
        set sum_y [expr {$sum_y + [$box yMin]}]
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc split_leaf {net} {
    set block [ord::get_db_block]
    set buffer [[$net getFirstOutput] getInst]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] < 4} { return 0 }
    set xs {}
    set ys {}
    foreach sink $sinks {
        set box [$sink getBBox]
        lappend xs [list [$box xMin] $sink]
        lappend ys [list [$box yMin] $sink]
    }
    set xs [lsort -integer -index 0 $xs]
    set ys [lsort -integer -index 0 $ys]
    set width  [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
    set height [expr {[lindex $ys end 0] - [lindex $ys 0 0]}]
    set order [expr {$width > $height ? $xs : $ys}]
    set half [expr {[llength $order] / 2}]
    set first {}
    set second {}
    foreach entry [lrange $order 0 [expr {$half - 1}]] { lappend first [lindex $entry 1] }
    foreach entry [lrange $order $half end] { lappend second [lindex $entry 1] }

    incr ::leaf_splits
    set twin [odb::dbInst_create $block [$buffer getMaster] clkbuf_leaf_split$::leaf_splits]
    set twin_net [odb::dbNet_create $block clknet_leaf_split$::leaf_splits]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach sink $second {
        $sink disconnect
        $sink connect $twin_net
    }
    $buffer setLocation {*}[centre_of $first]
    $buffer setPlacementStatus PLACED
    $twin setLocation {*}[centre_of $second]
    $twin setPlacementStatus PLACED
    return 1
}

for {set pass 1} {$pass <= 3} {incr pass} {
    set leaves [slow_leaves $leaf_slew_limit]
    if {![llength $leaves]} break
    set split 0
    foreach net $leaves { incr split [split_leaf $net] }
    utl::info FLW 65 "leaf slew pass $pass: $split of [llength $leaves] leaves over $leaf_slew_limit ps at SS split"
    detailed_placement
    estimate_parasitics -placement
}
set leaves [slow_leaves $leaf_slew_limit]
utl::info FLW 66 "[llength $leaves] leaves over $leaf_slew_limit ps at SS after splitting"

# Each split hangs a twin on its leaf's parent net, so a parent can end up
# with twice the tree builder's loads: on the base lane of commit 63e23d4
# clkbuf_4_15__f drove 26 leaf buffers over 52.2 fF in 68.4 ps and its
# registers were the lane's latest. A parent net with 16 or more buffer
# loads is split in two the same way, which took the latest free register
# from 342.7 to 325.8 ps on that lane's tree (M5 wire model).
proc crowded_parents {min_loads} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr buffers }
        }
        if {$buffers >= $min_loads} { lappend found $net }
    }
    return $found
}
if {$level eq "lane"} {
    set parents [crowded_parents 16]
    set split 0
    foreach net $parents { incr split [split_leaf $net] }
    utl::info FLW 67 "$split of [llength $parents] parent nets with 16 or more leaf buffers split"
    detailed_placement
    estimate_parasitics -placement
}


# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------

# Each clock gate is moved up its branch of the tree, or given delay buffers
# in front, until the mean latency of its registers meets that of the
# ungated registers.
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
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

proc gated_latencies {corner} {
    sta::worst_slack_cmd max
    set groups [dict create "" {}]
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[$pin instance] cell]
        if {[$cell name] in $::backend_macros || [string match ICG* [$cell name]]} continue
        set time [rise_arrival $pin $corner]
        if {$time eq ""} continue
        set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
        set key [expr {$gate eq "" ? "" : [$gate getName]}]
        dict lappend groups $key $time
    }
    return $groups
}

proc mean_time {times} {
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# A gate takes its clock from a driver at most 50 um away. On the top's
# strip, a gate moved up to a driver 224 um away read 0.67 ns of clock slew
# in sign-off.
proc far_from {gate driver} {
    lassign [$gate getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set block [ord::get_db_block]
    return [expr {abs($x - $driver_x) + abs($y - $driver_y) > [$block micronsToDbu 50]}]
}

proc balance_clock_gates {corner} {
    set block [ord::get_db_block]
    set groups [gated_latencies $corner]
    set ungated [mean_time [dict get $groups ""]]
    set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set moved 0
    set delayed 0
    dict for {name times} $groups {
        if {$name eq ""} continue
        set gate [$block findInst $name]
        set clock [$gate findITerm CLK]
        set late [expr {[mean_time $times] - $ungated}]
        if {abs($late) < 15.0} continue
        set arrival [rise_arrival [get_pins $name/CLK] $corner]
        if {$late > 0} {
            set target [expr {$arrival - $late}]
            set best ""
            set best_error [expr {abs($late)}]
            set net [$clock getNet]
            while {1} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set buffer [$driver getInst]
                if {![string match BUF* [[$buffer getMaster] getName]]} break
                set net [[$buffer findITerm A] getNet]
                set upstream [$net getFirstOutput]
                set time 0.0
                if {$upstream ne "NULL"} {
                    set pin [get_pins [[$upstream getInst] getName]/[[$upstream getMTerm] getName]]
                    set time [rise_arrival $pin $corner]
                }
                if {$upstream ne "NULL" && [far_from $gate [$upstream getInst]]} continue
                if {abs($time - $target) < $best_error} {
                    set best $net
                    set best_error [expr {abs($time - $target)}]
                }
            }
            if {$best ne ""} {
                $clock disconnect
                $clock connect $best
                incr moved
            }
        } else {
            set count [expr {int(round(-$late / 25.0))}]
            lassign [$gate getLocation] x y
            for {set i 1} {$i <= $count} {incr i} {
                set buffer [odb::dbInst_create $block $delay_master ${name}_delay$i]
                set net [odb::dbNet_create $block clknet_${name}_delay$i]
                $net setSigType CLOCK
                [$buffer findITerm A] connect [$clock getNet]
                $clock disconnect
                [$buffer findITerm Y] connect $net
                $clock connect $net
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
            }
            incr delayed
        }
    }
    utl::info FLW 64 [format "clock gates: %d moved up, %d delayed, ungated mean %.1f ps" $moved $delayed $ungated]
}

balance_clock_gates ss
detailed_placement
estimate_parasitics -placement
set groups [gated_latencies ss]
set handle [open $build/5_cts.gates.txt w]
dict for {name times} $groups {
    puts $handle [format "%-60s %5d registers, mean %.1f ps" [expr {$name eq "" ? "ungated" : $name}] [llength $times] [mean_time $times]]
}
close $handle
mark "clock gates balanced"

# The top registers are delayed to the lane registers' latency, so that the
# paths across the lane boundary see little skew
if {$level eq "top"} {
    set delay_buffers [balance_register_tree ss]
    detailed_placement
    estimate_parasitics -placement
    mark "register delay line of $delay_buffers buffers"
}

set clock_report $build/5_cts.clock.txt
set handle [open $clock_report w]
puts $handle "before repair, ss late derated: [latency_summary [register_latencies ss]]"
puts $handle "before repair, ff late derated: [latency_summary [register_latencies ff]]"
if {$level eq "top"} {
    puts $handle "before repair, lane registers ss (pin and view): [latency_summary [lane_latencies ss]]"
}
puts $handle [format "before repair, setup wns_ps %.1f tns_ps %.1f, hold ff %.1f ss %.1f" \
    [corner_slack ss max] [corner_tns ss max] [corner_slack ff min] [corner_slack ss min]]
close $handle

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The clock nets are held first, since repair_design otherwise put SLVT
# repeaters into the top's register tree. Long wires get repeaters every
# 50 um. Without them the path from
# in_valid at the south edge to the status word counter at the north edge
# stayed at -101 ps through repair_timing, and with them it closed.
protect_clock_nets

# repair_design passes over a net held constant by case analysis, which left
# one buffer driving all 5,706 SE pins. The case analysis is lifted while
# scan_en gets its tree. The tree comes after the clock's, since the top's
# lane clock gates move to the lane pins there, and their SE pins read
# 0.64 ns of slew with a tree built before.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
read_constraints func
mark "scan_en tree"

repair_design -max_wire_length 50 -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
mark "setup repair"

# Hold is repaired to 14 ps at every corner: the 8 ps target plus 6 ps
# for the lane's hold as seen in flat timing.
repair_hold 14
mark "hold repair"

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
mark "detailed placement"

global_connect
check_supplies
check_macros
write_db $build/5_cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 5_cts
report_clock_skew -setup -scenes ss > $build/5_cts.skew.rpt
report_clock_latency -clocks core_clk -scenes ss >> $build/5_cts.skew.rpt

set flops [register_latencies ss]
set handle [open $clock_report a]
puts $handle "after repair, ss late derated: [latency_summary $flops]"
puts $handle "after repair, ff late derated: [latency_summary [register_latencies ff]]"
if {$level eq "top"} {
    puts $handle "after repair, lane registers ss (pin and view): [latency_summary [lane_latencies ss]]"
}
foreach name [dict keys $sram_clocks] {
    set arrival [rise_arrival [get_pins $name/clk] ss]
    if {$arrival eq ""} { utl::error FLW 63 "no clock arrival at $name/clk" }
    puts $handle [format "%s/clk ss late %.1f" $name $arrival]
}
puts $handle [format "after repair, setup wns_ps %.1f tns_ps %.1f, hold ff %.1f ss %.1f" \
    [corner_slack ss max] [corner_tns ss max] [corner_slack ff min] [corner_slack ss min]]
close $handle
