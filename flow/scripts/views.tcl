# ============================================================================
# views.tcl
# LEF and timing view of a routed partition
# ============================================================================

set level  $::env(LEVEL)
set build  $::env(BUILD)
set corner $::env(CORNER)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${level}_func.sdc"}]
file mkdir $build/views

source flow/scripts/read_kit.tcl

# A view written with several corners loaded takes the slow clock-to-output
# at the fast corner too, so each session loads one corner only.
read_kit_liberty $corner
read_db $build/6_final.odb

# The timing model counts an input's driving cell into every arc, which the
# top would then count twice, so the view reads the constraints without them.
set view_sdc $build/views/${level}_view_$corner.sdc
set source_file [open $sdc_file]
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

# The source latency is the top's, so it stays out of the view's arcs
set_clock_latency -source 0 [all_clocks]
set view_name ${level}_[dict get $view_corner_names $corner]
write_timing_model -library_name $view_name $build/views/$view_name.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
