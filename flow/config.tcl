# ==============================================================================
# config.tcl
# Platform files and flow settings for both levels
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set level    $::env(LEVEL)
set revision $::env(REVISION)
set build    $::env(BUILD_DIR)
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ------------------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------------------

# LVT comes first: flops, clock buffers, tie and fill cells are taken from it
set vt_flavours {LVT RVT SLVT}
set vt_tags     {LVT L RVT R SLVT SL}

proc vt_tag {flavour} { return [dict get $::vt_tags $flavour] }

# ------------------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------------------

# SS 0.63 V 100 C for setup, FF 0.77 V 25 C for hold
set corners {ss ff}
set corner_tags {ss SS tt TT ff FF}

proc corner_libs {corner} {
    set tag [dict get $::corner_tags $corner]
    set files {}
    foreach flavour $::vt_flavours {
        foreach group {AO OA SIMPLE} {
            lappend files $::lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
        }
        lappend files $::lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        lappend files $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    return $files
}

proc flop_lib {corner} {
    set tag [dict get $::corner_tags $corner]
    return $::lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set sram_master fakeram7_64x256
set sram_lef    $lef_dir/fakeram7_64x256.lef
set sram_lib    $lib_dir/fakeram7_64x256.lib

# Lane views for the top, written from the placed lane one corner a session
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/$revision/lane/views"}]

# ------------------------------------------------------------------------------
# Physical libraries
# ------------------------------------------------------------------------------

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_[vt_tag $flavour]_1x_220121a.lef
}

set site        asap7sc7p5t
set site_width  0.054
set row_height  0.270
set tap_master  TAPCELL_ASAP7_75t_L
set tie_hi      {TIEHIx1_ASAP7_75t_L H}
set tie_lo      {TIELOx1_ASAP7_75t_L L}

# ------------------------------------------------------------------------------
# Cell selection
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN and swap to SDFH
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# The top's clock takes M4 to M7. Held to M6 and M7, its routed leaves read
# 246.9 ps of slew at TT, where global route estimates under 100 ps at SS,
# and the lane's leaves, which reach down to M4, came out near their
# estimate. The top's estimate stays on M6, which gave its routed mean
# register arrival within 1 ps. The lane's tree stays on M4 to M6, since M6
# is its top layer and carries its supply pins.
#
# The lane's tree is built and timed on the platform's own clock wire model
# (clock_rc_layer empty), which is 2.7 times as resistive as M5. On the base
# lane's tree of commit 63e23d4, built on M5, the free registers read
# 251.9 to 342.7 ps (mean 286.7) at SS on M5, 286.7 to 417.4 ps (mean
# 330.0) on the platform's model, and 272.8 to 418.1 ps (mean 321.2) at
# its global route: the tree had been balanced on wires that the route
# made 2.7 times slower, and its spread grew from 90.8 to 145.3 ps there.
# The status word counter's enable register read 297.7, 334.5 and
# 343.6 ps, and its path through the counter missed by 29.8 ps at global
# route.
set routing_layers [dict get {lane M2-M6 top M2-M7} $level]
set clock_layers   [dict get {lane M4-M6 top M4-M7} $level]
set clock_rc_layer [dict get {lane {} top M6} $level]

# The top's global route weighs each layer's resistance. On the base top's
# tree database it took the worst setup at global route from -36.4 to
# -11.7 ps and the CDR code runs, which it had left on M3, 32 ps faster.
# The lane routes without it: on the base lane it took setup at global route
# from -13.8 to +1.3 ps after repair, but the routed lane missed sign-off by
# -3.9 ps of setup and by 48.9 ps of port register skew (34 of 394 port
# registers over 45.2 ps), which the lane routed without it passes.
set route_options [dict get {lane {} top {-resistance_aware -critical_nets_percentage 5}} $level]

# ------------------------------------------------------------------------------
# Hold repair against setup
# ------------------------------------------------------------------------------

# repair_timing inserts a hold buffer where a path's setup slack, less this
# margin, exceeds its hold shortfall. The shortfall is read at FF and the
# setup slack at SS, where the same buffer is about two and a half times
# slower (BUFx2 RVT hold buffers: 12 to 22 ps at FF, 30 to 42 ps at SS on
# the base lane). With no margin, the base lane's global-route repair put
# a 42.4 ps hold buffer (hold10640) on the fanout of in_data[1] that its
# FFE product paths share and ended at -24.6 ps, past the route gate, and
# the final lane's worst path after its ECO ran through four of them from
# in_data[5]. The lane keeps 30 ps, a buffer's SS delay. The top keeps
# none, as in its runs so far.
set hold_setup_margin [dict get {lane 30 top 0} $level]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set design [dict get {lane dfe_lane top sentosa_dfe} $level]
