# ==============================================================================
# flat_timing.tcl
# Flat OpenSTA session over the top and its lanes
# ==============================================================================

set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set report  $::env(FLAT_REPORT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag     [dict get {ss SS ff FF} $corner]

# ------------------------------------------------------------------------------
# Libraries, one corner
# ------------------------------------------------------------------------------

foreach flavour {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib

# ------------------------------------------------------------------------------
# Netlists and constraints
# ------------------------------------------------------------------------------

read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sentosa_dfe

set lanes [get_cells -filter "ref_name == dfe_lane" *]
puts "FLAT lanes [llength $lanes]"

# Netlists from before the tree are timed with ideal clocks
set ::clock_tree_built [expr {$::env(FLAT_IDEAL) ne "1"}]
read_sdc $::env(FLAT_SDC)
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    read_sdc $::env(FLAT_EXTRA_SDC)
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The top goes first. read_spef on the top instance replaces the whole network
# of every net it names, so a top read after the lanes drops the lane half of
# each boundary net that the lane reads had joined to the top net.
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_LANE_SPEF) ne ""} {
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
    }
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

if {$::env(FLAT_TOP_SPEF) eq "" && $::env(FLAT_LANE_SPEF) eq ""} {
    puts "FLAT parasitics none"
} else {
    set annotation $::env(FLAT_ANNOTATION)
    report_parasitic_annotation -report_unannotated > $annotation
    set stream [open $annotation]
    set section ""
    set unannotated {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            puts "FLAT unannotated_drivers $count"
            set section unannotated
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            puts "FLAT partial_drivers $count"
            set section partial
        } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
            lappend unannotated $name
        }
    }
    close $stream

    # A driver with no load has no wire to extract. Such drivers are named and
    # counted, and any other driver without parasitics is a miss.
    foreach name $unannotated {
        if {[string first / $name] < 0} {
            set net  [get_nets -quiet $name]
            set kind port
        } else {
            set pin  [get_pins -quiet $name]
            if {$pin eq ""} {
                puts "FLAT unannotated $name unresolved"
                continue
            }
            set net  [get_nets -quiet -of_objects $pin]
            set kind [get_property [get_cells -of_objects $pin] ref_name]
        }
        set loads 0
        if {$net ne ""} {
            foreach other [get_pins -quiet -of_objects $net] {
                if {[get_full_name $other] ne $name} {
                    incr loads
                }
            }
        }
        if {$loads == 0} {
            puts "FLAT loadless $name $kind"
        } else {
            puts "FLAT unannotated $name $kind"
        }
    }
}

# ------------------------------------------------------------------------------
# Register clocks
# ------------------------------------------------------------------------------

# OpenSTA passes no clock edge through a clock gate whose SE pin is held at
# 1 by case analysis, and leaves every register behind it without a clock.
# Such pins are named and counted in both reports. The timing is updated
# first, since sta crashes on a pin's arrival property asked before its
# timing graph is built.
sta::find_timing
set registers [all_registers -clock_pins]
set unclocked 0
foreach pin $registers {
    if {[get_property $pin arrival_max_rise] in {"" INF -INF}} {
        puts "FLAT unclocked [get_full_name $pin]"
        incr unclocked
    }
}
puts "FLAT register_clock_pins [llength $registers]"
puts "FLAT unclocked_pins $unclocked"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc ps {seconds} { return [format %.1f [expr {$seconds * 1e12}]] }

if {$report eq "slack"} {
    puts "FLAT setup_wns_ps [ps [sta::worst_slack_cmd max]]"
    puts "FLAT setup_tns_ps [ps [sta::total_negative_slack_cmd max]]"
    puts "FLAT hold_wns_ps [ps [sta::worst_slack_cmd min]]"
    puts "FLAT hold_tns_ps [ps [sta::total_negative_slack_cmd min]]"
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
} else {
    # Latest clock arrival at each register's clock pin, late derate included
    foreach pin $registers {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival in {"" INF -INF}} continue
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        puts "FLAT arrival [get_full_name $pin] $cell [ps [sta::time_ui_sta $arrival]]"
    }
}
puts "FLAT done"
