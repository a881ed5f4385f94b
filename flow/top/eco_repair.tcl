# ==============================================================================
# eco_repair.tcl
# Top ECO round: slew and load repair to 80% of the limits
# ==============================================================================

# Sourced by the ECO round ahead of its timing repair. On the base top of
# run hold-recovery the second round read one slew miss on its extracted
# wires (u_lane7/scan_in[0]), repaired to a 10% margin, and its final report
# still read 281.0 ps there against 250 ps: the repair reads extracted wires
# on unchanged nets only, and the nets that it buffers have no wire load
# until the round's own route. The top repairs in every round, to a 20%
# margin.
#
# repair_design passes over nets that case analysis holds constant, and the
# functional SDC holds scan_en at 0, while sign-off limits slew in both
# modes. The scan_en branches, buffered on placement wires, reached up to
# 293 ps at their SE pins once routed (run scan-enable-tree, before this
# step). The case analysis is lifted while the round repairs.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
