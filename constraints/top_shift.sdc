# ==============================================================================
# top_shift.sdc
# Top scan shift mode constraints
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The scan clock is applied at core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]

# scan_en opens the AXI and lane clock gates, so every register shifts on the
# scan clock and no divided clock exists in this mode.

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift: every scan flop takes SI and every clock gate passes the clock.
# The scan flops' SE pins are held at 1 rather than the scan_en port, since
# OpenSTA passes no clock edge through a clock gate whose SE pin is held,
# which would leave every register behind a gate without a clock. The
# gates' SE pins are timed from scan_en, which has the scan budget.
set scan_selects {}
foreach cell [get_cells -hierarchical *] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
        lappend scan_selects [get_pins -of_objects $cell -filter "name == SE"]
    }
}
if {[llength $scan_selects]} {
    set_case_analysis 1 $scan_selects
}

# ------------------------------------------------------------------------------
# Boundary electrical
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# The lanes' timing views carry no slew limit on their pins, so a limit on the
# whole design keeps repair from leaving a strip-long wire unbuffered.
set_max_transition 250 [current_design]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# 40% of the scan period on every port; the functional ports keep a budget
# so that no output is left untimed while shifting
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival core_clk]

set scan_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {core_rst_n axi_rst_n}} { lappend scan_inputs $port }
}
set scan_outputs [all_outputs]
set_input_delay  {*}$scan -max 4000 $scan_inputs
set_input_delay  {*}$scan -min 0    $scan_inputs
set_output_delay {*}$scan -max 4000 $scan_outputs
set_output_delay {*}$scan -min 0    $scan_outputs

# ------------------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------------------

set_input_delay -clock core_clk 0 [get_ports {core_rst_n axi_rst_n}]

# Reset pins reach only the synchronizers' first stages. One core period
# bounds the wire to them.
set_max_delay 903.3 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]

# Both edges are resynchronized, so there is no hold relation to the pin.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
