# ==============================================================================
# pdn.tcl
# Top power grid over the lanes, strip and band
# ==============================================================================

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rails and M5/M6 straps serve the strip, the band and the channels. Sparse M7
# straps join them to the M8 and M9 mesh, which covers the whole die. Above M7
# the top routes no signal, so M8 and M9 repeat every 5.4 um for each net. The
# 1.1 um gap clears the deck's 1 um beside edges over 1 um long (M8.S.8, M9.S.8).
# The M8 offset centres each VSS and VDD pair on a pair of lane M6 pins, so that
# every lane pin has an M8 strap of its own net within 1.16 um. The short core
# M7 straps in the south band below the lanes need M8 of their own: the narrow
# VSS strap is placed here, and pdngen adds a 0.4 um VDD strap above it. Left
# to pdngen alone, both band straps come 0.08 um apart and break M8.S.8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 21.6 -offset 12.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 4.755
add_pdn_stripe -grid core -layer M8 -width 0.7   -spacing 1.05  -pitch 5.4  -offset 0.61 -number_of_straps 1
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# Each lane gets its own M7 straps, every 5.4 um for each net, with vias onto
# its M6 pins and up to M8. They replace the core's M7 over the lane and its
# halo. The offset is taken from the lane origin and puts a VSS and VDD pair
# 0.496 um either side of the lane's centre line (x = 37.503 um), because the
# lane draws its current at the middle of each pin in the drop analysis.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells dfe_lane -halo {1 1 1 1}
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 4.607
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lane -layers {M7 M8}
