# ============================================================================
# abstract.tcl
# LEF and timing view of a placed partition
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
read_db $build/4_place.odb
set ::views_without_clock_driver 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The clock port has no driving cell in the SDC, and the source latency is
# the top's, so neither enters the view's arcs.
set_clock_latency -source 0 [all_clocks]
set view_name ${level}_[dict get $view_corner_names $corner]
write_timing_model -library_name $view_name $build/views/$view_name.lib
limit_input_transition $build/views/$view_name.lib $input_transition_budget

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
