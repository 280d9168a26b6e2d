# ============================================================================
# top_views.tcl
# LEF and timing view of the routed top level
# ============================================================================

set level  $::env(LEVEL)
set build  $::env(BUILD)
set corner $::env(CORNER)
set views  $::env(VIEW_DIR)
file mkdir $views

source flow/scripts/read_corners.tcl

# One corner a session, the partitions' views of that corner with it
read_corner_liberty $level $corner
read_db $build/6_final.odb

# The view reads the constraints without driving cells, which the chip's
# own drivers replace.
set view_sdc $views/${level}_view_$corner.sdc
set source_file [open constraints/${level}_func.sdc]
set view_file [open $view_sdc w]
foreach line [split [read $source_file] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $view_file $line
  }
}
close $source_file
close $view_file

read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set view_name ${level}_[dict get $view_corner_names $corner]
write_timing_model -library_name $view_name $views/$view_name.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
