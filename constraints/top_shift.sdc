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

# Shift: scan_en is 1 while the chains shift, but it is not held by case
# analysis here. With SE held at 1, OpenSTA passes no clock edge through a
# clock gate, and every register behind one would have no clock. Left free,
# each clock gate passes the scan clock and each scan flop's SI and D inputs
# are both timed against it; scan_en has the budget of the other scan inputs.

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
