# ==============================================================================
# floorplan.tcl
# Lane outline and capture SRAM placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Core of 1369 sites by 822 rows (73.926 x 221.94 um), sized for 52%
# utilization; the margin keeps the edge pins clear of the rows and straps.
set core_width  [expr {1369 * $site_width}]
set core_height [expr {822 * $row_height}]
set margin      0.540

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Capture SRAMs
# ------------------------------------------------------------------------------

# Both macros stand unrotated against the east core edge, stacked about the
# core's mid-height, so that their west-facing M4 pins look into the capture
# column. Origins sit on the 48 nm M4 pitch so that every pin lies on a track.
# The pair is 2.016 um apart (42 pitches, the 2 um halo rounded up). Abutted,
# the upper macro's lowest west pin had no clean access and left an M4
# spacing marker on the lower macro's edge.
set srams [lsort [get_cells -filter "ref_name == $sram_master" *]]
if {[llength $srams] != 2} { utl::error FLW 10 "expected two $sram_master, found [llength $srams]" }

set m4_pitch    0.048
set sram_width  33.250
set sram_height 46.800
set sram_gap    [expr {42 * $m4_pitch}]
set sram_x [expr {$margin + $core_width - $sram_width}]
set mid_y  [expr {$margin + $core_height / 2}]
set low_y  [expr {round(($mid_y - $sram_height - $sram_gap / 2) / $m4_pitch) * $m4_pitch}]
set high_y [expr {$low_y + $sram_height + $sram_gap}]

# The low half of the capture buffer goes south, nearer the front end
foreach sram $srams {
    set name [get_full_name $sram]
    set y [expr {[string match *u_sram_lo* $name] ? $low_y : $high_y}]
    place_macro -macro_name $name -location [list $sram_x $y] -orientation R0 -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
