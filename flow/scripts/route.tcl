# ============================================================================
# route.tcl
# Global and detailed routing of one level
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)
set start_time [clock seconds]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${level}_func.sdc"}]

source flow/scripts/read_corners.tcl

# Design at both corners, with the tree built
read_corner_liberty $level {SS FF}
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set summary_file $build/reports/route_summary.rpt
set summary [open $summary_file w]
puts $summary "Routing of $level"
close $summary

# Global route
set top_layer [level_top_layer $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-$top_layer 0.20
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $build/reports/route_congestion.rpt

set stage_time [clock seconds]
estimate_parasitics -global_routing
set summary [open $summary_file a]
puts $summary "After global route"
write_timing_summary $summary route
puts $summary [format "%-32s %10d s" "Run time" [expr {$stage_time - $start_time}]]
close $summary

# Repair at global route
# Wires on the routed layers differ from the placement estimate, so slew,
# setup and hold are repaired again on the global routes before detailed
# routing. The repair runs outside the router's incremental mode, which only
# takes in the legalization. Repair inside it ran an edge usage below zero
# at the top (GRT-0228, usage 65535).
set setup_margin 5
set hold_margin  8
repair_electrical 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
set summary [open $summary_file a]
puts $summary "After repair at global route"
write_timing_summary $summary route
close $summary
report_checks -path_delay max -scenes SS -group_path_count 5 -digits 1 > $build/reports/global_route.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $build/reports/global_route.rpt

# Antennas
# The kit's technology LEF has no antenna rules, so the check finds nothing
# and no diode is needed.
set antenna_count [check_antennas -report_file $build/reports/route_antennas.rpt]
if {$antenna_count > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
}

# Detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violation_count [drt::detailed_route_num_drvs]
check_antennas -report_file $build/reports/route_antennas.rpt

write_db $build/6_route.odb

# Wire length by layer, summed from the router's report
tee -variable wire_report -quiet {report_wire_length -net * -detailed_route -summary}
set wire_file [open $build/reports/route_wire_length.rpt w]
puts $wire_file $wire_report
close $wire_file
set wire_length 0.0
foreach {match length} [regexp -all -inline {\s([0-9.]+)um} $wire_report] {
  set wire_length [expr {$wire_length + $length}]
}

# Parasitics and timing
# Each corner reads the extracted SPEF, since one read leaves the fast
# corner's hold a few picoseconds off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_route.spef
}

set report $build/reports/route.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_checks -path_delay min -scenes SS -digits 1 >> $report
report_clock_skew -setup -scenes SS -digits 1 >> $report
report_clock_skew -hold -scenes FF -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set summary [open $summary_file a]
puts $summary "After detailed route, extracted"
write_timing_summary $summary route
write_port_spread $summary core_clk 1071.0
puts $summary [format "%-32s %10d" "Router violations" $violation_count]
puts $summary [format "%-32s %10.0f um" "Wire length" $wire_length]
puts $summary [format "%-32s %10d s" "Run time" [expr {[clock seconds] - $start_time}]]
close $summary
puts [exec cat $summary_file]

save_stage_image $build/reports/route.png
