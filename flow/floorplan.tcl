# ==============================================================================
# floorplan.tcl
# Outline, macros, pins, taps and scan flop swap
# ==============================================================================

source flow/open.tcl
source flow/dft.tcl

read_physical
read_timing
read_verilog $build/1_synth.v
link_design $design
set_dont_use $dont_use
read_constraints func

# ------------------------------------------------------------------------------
# Outline, macros and pins
# ------------------------------------------------------------------------------

source flow/$level/floorplan.tcl
source flow/$level/pins.tcl

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Rows are cut 2 um around every macro, which is also its placement halo
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 2 -halo_width_y 2

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

swap_scan_flops

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Cell area over the rows left once the macros and their halos are cut out,
# with the hold buffers that the SRAM inputs will need counted in (five BUFx2
# an input pin that logic drives)
set block [ord::get_db_block]
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        if {[$iterm getNet] ne "NULL" && ![tied_low [$iterm getNet]]} { incr hold_buffers 5 }
    }
}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area [cell_area]
set hold_area [expr {$hold_buffers * 0.0729}]
set utilization [expr {100 * ($cell_area + $hold_area) / $row_area}]
set handle [open $build/2_floorplan.util.txt w]
puts $handle [format "cell_area_um2     %.1f" $cell_area]
puts $handle [format "hold_buffers      %d (%.1f um2)" $hold_buffers $hold_area]
puts $handle [format "core_area_um2     %.1f" $core_area]
puts $handle [format "row_area_um2      %.1f" $row_area]
puts $handle [format "utilization_pct   %.2f" $utilization]
close $handle
utl::info FLW 30 [format "utilization %.2f%% (%.0f um2 of cells and hold buffers over %.0f um2)" \
    $utilization [expr {$cell_area + $hold_area}] $row_area]

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
