# ==============================================================================
# lane_func.sdc
# Lane functional mode constraints
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 903.3 [get_ports core_clk]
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

# Scan shift is off in functional mode; the shift mode has its own file
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Boundary electrical
# ------------------------------------------------------------------------------

# The top drives every lane input from a buffer a few microns away. The view
# for the top is written without the driving cell, because write_timing_model
# would fold its delay into every arc of the lane's view.
if {![info exists ::lane_view] || !$::lane_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Each budget is the top's pin budget plus the top's own cells and wires on the
# way, counted from the mean clock arrival at the lane's registers
# (Sentosa-DFE floorplan, port budgets):
#   adc_*    405 ADC pin + 25 band buffer + 15 band wire            = 445
#   dec_*    360 decision pin + 25 strip buffer + 15 strip wire     = 400
#   cdr_code 450 CDR pin + 25 strip buffer + 55 M7 run + 25 band    = 555
#   cfg_*, cap_* and stat_sel inputs: 60 top clock-to-output + 40 strip
#     wire and buffer + 30 top-to-lane clock skew                    = 130
#   cap_* and stat_data outputs: 30 skew + 40 strip wire and buffer
#     + 90 read multiplexer + 40 setup at the top                    = 200
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 445 [get_ports {adc_valid adc_data*}]
set_input_delay  {*}$core -min 0   [get_ports {adc_valid adc_data*}]

set_output_delay {*}$core -max 400 [get_ports {dec_valid dec_data*}]
set_output_delay {*}$core -min 0   [get_ports {dec_valid dec_data*}]

set_output_delay {*}$core -max 555 [get_ports cdr_code*]
set_output_delay {*}$core -min 0   [get_ports cdr_code*]

set control_inputs [get_ports {rst_n cfg_* cap_arm cap_rd_req cap_rd_word* cap_rd_seg* stat_sel*}]
set_input_delay  {*}$core -max 130 $control_inputs
set_input_delay  {*}$core -min 0   $control_inputs

set status_outputs [get_ports {cap_busy cap_full cap_rd_ack cap_rd_valid cap_rd_data* stat_data*}]
set_output_delay {*}$core -max 200 $status_outputs
set_output_delay {*}$core -min 0   $status_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The chain ends stay timed in functional mode as ordinary top-to-lane paths
set_input_delay  {*}$core -max 130 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 200 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
