# ==============================================================================
# lane_shift.sdc
# Lane scan shift mode constraints
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# The scan clock is applied at core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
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

# The SRAM has a typical view only, so its own delays carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Scan data moves between the top's strip and the lane like configuration data.
# The functional ports keep budgets so that no output is left untimed while
# shifting; 40% of the scan period is far beyond any path at the top.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival core_clk]

set_input_delay  {*}$scan -max 4000 [get_ports {scan_in* scan_en}]
set_input_delay  {*}$scan -min 0    [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0    [get_ports scan_out*]

set functional_inputs  [get_ports [list rst_n adc_* cfg_* cap_arm cap_rd_req cap_rd_word* cap_rd_seg* stat_sel*]]
set functional_outputs [get_ports [list dec_* cdr_code* cap_busy cap_full cap_rd_ack cap_rd_valid cap_rd_data* stat_data*]]
set_input_delay  {*}$scan -max 4000 $functional_inputs
set_input_delay  {*}$scan -min 0    $functional_inputs
set_output_delay {*}$scan -max 4000 $functional_outputs
set_output_delay {*}$scan -min 0    $functional_outputs
