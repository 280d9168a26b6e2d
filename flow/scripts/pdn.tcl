# ============================================================================
# pdn.tcl
# Power grid of one level
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)

read_db $build/2_floorplan.odb

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of the level
source flow/$level/pdn.tcl
pdngen

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/3_pdn.odb

# The picture is drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.1 $build/reports/pdn.png
