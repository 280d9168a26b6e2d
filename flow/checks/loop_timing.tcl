# ============================================================================
# loop_timing.tcl
# Worst path of the scorer's threshold loop at SS
# ============================================================================

# Run as: openroad -exit -no_init flow/checks/loop_timing.tcl with ODB, SPEF
# and REPORT set, and SDC_FILE for other constraints. The loop starts at the threshold stage's registers, the
# threshold and the stage 5 bounds, and ends at the threshold and the queue.
set level attn_scorer
source flow/scripts/read_kit.tcl
read_kit_liberty SS
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${level}_func.sdc"}]
set_propagated_clock [all_clocks]

set launch {}
foreach cell [all_registers -cells] {
  if {[string match u_threshold/* [get_full_name $cell]]} {
    lappend launch $cell
  }
}
if {![llength $launch]} {
  puts "LOOP TIMING ERROR: no register in u_threshold"
  exit 2
}
set paths [find_timing_paths -path_delay max -from $launch -group_path_count 1]
if {![llength $paths]} {
  puts "LOOP TIMING ERROR: no path from u_threshold"
  exit 2
}
set slack [get_property [lindex $paths 0] slack]
report_checks -path_delay max -from $launch -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT)
report_checks -path_delay max -from $launch -group_path_count 10 -format end -digits 1 >> $::env(REPORT)
set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
puts [format "LOOP TIMING %s: %d registers, worst setup slack %.1f ps at SS" $verdict [llength $launch] $slack]
if {$verdict eq "FAIL"} {
  exit 1
}
