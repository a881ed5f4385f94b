# ==============================================================================
# route.tcl
# Global and detailed routing, fill and final outputs
# ==============================================================================

source flow/open.tcl
source flow/backend.tcl

# ROUTE_RESUME=1 starts from the saved global route (6_grt.odb)
set resume [expr {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME)}]
load_stage [expr {$resume ? "6_grt.odb" : "5_cts.odb"}]
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
protect_clock_nets

# Detailed routing is pinned at eight threads, so that runs compare
set_thread_count 8

set bottom [lindex [split $routing_layers -] 0]
set top    [lindex [split $routing_layers -] 1]
set_routing_layers -signal $routing_layers -clock $clock_layers
set congestion $build/6_route.congestion.rpt

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

if {!$resume} {
    # M2 carries the rails and most pin access, so it keeps the most room
    set_global_routing_layer_adjustment M2 0.35
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-$top 0.20

    # A report left by an earlier run would count as this run's overflow
    file delete -force $congestion
    pin_access
    global_route {*}$route_options -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion -verbose
    mark "global route"

    # Repair with global-route parasitics
    estimate_parasitics -global_routing
    set grt_before [format "wns_ps %.1f tns_ps %.1f hold_ff_ps %.1f" \
        [corner_slack ss max] [corner_tns ss max] [corner_slack ff min]]

    # Long repair chains read worse here than at placement (the SRAM read select
    # lost 50 ps), so setup is repaired again before the wires are fixed. The
    # top repairs without an incremental session and routes again in full,
    # since the global router's incremental update stopped its repair with
    # GRT-0229 (vertical edge usage 65535). It keeps the global-route
    # parasitics for the repair: on placement parasitics one top went from
    # -114.0 to -48.2 ps and stopped at the gate below, and on these to -10.7 ps.
    if {[corner_slack ss max] < 0 || [corner_slack ff min] < 14} {
        set incremental [expr {$level ne "top"}]
        if {$incremental} { global_route {*}$route_options -start_incremental }
        repair_timing -setup -setup_margin 5 -repair_tns 100
        repair_hold 14
        detailed_placement
        if {$incremental} {
            global_route {*}$route_options -end_incremental -congestion_report_file $congestion
        } else {
            file delete -force $congestion
            global_route {*}$route_options -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion
        }
        estimate_parasitics -global_routing
        mark "global route repair"
    }
    set overflow [count_markers $congestion]

    set handle [open $build/6_route.grt.txt w]
    puts $handle "before repair $grt_before"
    puts $handle "congestion_markers $overflow"
    puts $handle [format "after repair wns_ps %.1f tns_ps %.1f hold_ff_ps %.1f hold_ss_ps %.1f" \
        [corner_slack ss max] [corner_tns ss max] [corner_slack ff min] [corner_slack ss min]]
    close $handle
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $build/6_route.grt.setup.rpt

    # Routing goes on only without overflow and with setup within 20 ps
    if {$overflow > 0} {
        write_db $build/6_grt.odb
        utl::error FLW 70 "global route left $overflow congested places, see $congestion"
    }
    if {[corner_slack ss max] < -20} {
        write_db $build/6_grt.odb
        utl::error FLW 71 "setup at global route is [format %.1f [corner_slack ss max]] ps"
    }
    write_db $build/6_grt.odb
}
set overflow [count_markers $congestion]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit has no antenna rules. The checker then still walks every global
# route for many minutes, so it runs only where a layer has a rule.
proc antenna_rules {} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer hasDefaultAntennaRule]} { return 1 }
    }
    return 0
}
set antennas [antenna_rules]
if {$antennas && [check_antennas]} {
    repair_antennas -iterations 3
    check_placement
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill and decap go in ahead of the detailed router, which then routes
# around the decap cells' M1 shapes. Taps are fixed and stay.
filler_placement $fill_cells
check_placement
global_connect
mark "fill"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Level steps on the global route's guides (the top's CDR code runs)
if {[file exists flow/$level/guides.tcl]} { source flow/$level/guides.tcl }

detailed_route -output_drc $build/6_route.drc.rpt -output_maze $build/6_route.maze.log \
    -drc_report_iter_step 10 -verbose 1
mark "detailed route"

if {$antennas} { check_antennas }
set markers [count_markers $build/6_route.drc.rpt]

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

global_connect
check_supplies
write_db $build/6_route.odb
write_final

extract_and_read 6_route
report_routed 6_route
set handle [open $build/6_route.summary.txt a]
puts $handle "router_markers $markers"
puts $handle "congestion_markers $overflow"
close $handle
mark "reports"
