# ==============================================================================
# pdn.tcl
# Power grid and supply connection checks
# ==============================================================================

source flow/open.tcl
load_stage 2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/pdn.tcl
pdngen

check_supplies
write_db $build/3_pdn.odb
