# ==============================================================================
# top_func.sdc
# Top functional mode constraints
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 903.3 [get_ports core_clk]

# The AXI clock is every second core edge, cut out by the divider's clock gate
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]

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

# Scan shift is off in functional mode; the shift mode has its own file
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Boundary electrical
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# The lanes' timing views carry no slew limit on their pins, so a limit on the
# whole design keeps repair from leaving a strip-long wire unbuffered.
set_max_transition 250 [current_design]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 405 [get_ports {adc_valid* adc_data*}]
set_input_delay  {*}$core -min 0   [get_ports {adc_valid* adc_data*}]

set_output_delay {*}$core -max 360 [get_ports {dec_valid* dec_data*}]
set_output_delay {*}$core -min 0   [get_ports {dec_valid* dec_data*}]

set_output_delay {*}$core -max 450 [get_ports cdr_code*]
set_output_delay {*}$core -min 0   [get_ports cdr_code*]

# axi_phase lands in one leaf flop of the core tree
set_input_delay  {*}$core -max 450 [get_ports axi_phase]
set_input_delay  {*}$core -min 0   [get_ports axi_phase]

# The scan pins carry no data while scan_en is 0 and run up to 690 um to the
# far lanes, so they take only 50 ps outside the pin here; the shift mode
# times them against the scan clock.
set_input_delay  {*}$core -max 50 [get_ports scan_in*]
set_input_delay  {*}$core -min 0  [get_ports scan_in*]
set_output_delay {*}$core -max 50 [get_ports scan_out*]
set_output_delay {*}$core -min 0  [get_ports scan_out*]

# ------------------------------------------------------------------------------
# AXI interface
# ------------------------------------------------------------------------------

set axi [at_mean_arrival axi_clk]
set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay  {*}$axi -max 900 $axi_inputs
set_input_delay  {*}$axi -min 0   $axi_inputs
set_output_delay {*}$axi -max 900 $axi_outputs
set_output_delay {*}$axi -min 0   $axi_outputs

# ------------------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------------------

# Both reset pins are asynchronous to the clocks and enter two-flop
# synchronizers at the first stage's D input, so only a bound on the wire to
# the first stages is kept.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock axi_clk  0 [get_ports axi_rst_n]

# Reset pins reach only the synchronizers' first stages. One core period
# bounds the wire to them.
set_max_delay 903.3 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]

# Both edges are resynchronized, so there is no hold relation to the pin.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
