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
limit_input_transition $build/views/$view_name.lib $input_transition_budget

# Data inputs' hold arcs at the budget
# A timing view takes no port delay, so each data input's hold arc is
# raised to the partition's mean register clock arrival from its clock
# pin, without derates, plus the minimum delay budget less the top's 10 ps
# hold uncertainty (specification, section 4.5).
unset_timing_derate
set mean_arrival [mean_clock_arrival core_clk]
set hold_floor [expr {$mean_arrival + $input_hold_budget - 10}]
set raised [raise_input_hold $build/views/$view_name.lib $hold_floor]
puts [format "Input hold arcs raised to %.2f ps (mean register clock arrival %.2f ps): %d pins" \
  $hold_floor $mean_arrival $raised]

# Supply pins cut at the partition's own M5 joins
# The top's IR solver draws a partition's current at the middle of each pin
# rectangle and at its ends. Written as one rectangle across the partition,
# a pin took all of it at three points, and run 32 read 7.5 mV of a slice's
# 8.7 mV on the 5.4 um of M6 between the middle and the nearest top strap.
# Each M6 supply pin is therefore written as one rectangle per M5 to M6 via
# row under it, cut halfway between rows, so that the current leaves the pin
# where the partition's own grid takes it. The metal is the same.
proc pin_cuts {block} {
  set cuts [dict create]
  foreach net_name {VDD VSS} {
    set rows {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] ne "M6" || [[$via getBottomLayer] getName] ne "M5"} continue
        lappend rows [lindex [$box getViaXY] 0]
      }
    }
    dict set cuts $net_name [lsort -integer -unique $rows]
  }
  return $cuts
}

proc cut_supply_pins {lef_file block} {
  set dbu [$block getDefUnits]
  set cuts [pin_cuts $block]
  set in [open $lef_file]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $lef_file w]
  set pin ""
  set layer ""
  foreach line $lines {
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {[string trim $line] in [list "END $pin" OBS]} {
      set pin ""
    }
    if {[dict exists $cuts $pin] && $layer eq "M6"
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && $x1 - $x0 > 10.0} {
      set left [expr {round($x0 * $dbu)}]
      set right [expr {round($x1 * $dbu)}]
      set rows [dict get $cuts $pin]
      foreach row [lrange $rows 0 end-1] next [lrange $rows 1 end] {
        set middle [expr {($row + $next) / 2}]
        if {$middle <= $left || $middle >= $right} continue
        puts $out [format "%sRECT  %.3f %s %.3f %s ;" $indent [expr {$left / double($dbu)}] $y0 [expr {$middle / double($dbu)}] $y1]
        set left $middle
      }
      puts $out [format "%sRECT  %.3f %s %.3f %s ;" $indent [expr {$left / double($dbu)}] $y0 [expr {$right / double($dbu)}] $y1]
      continue
    }
    puts $out $line
  }
  close $out
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
  cut_supply_pins $build/views/$level.lef [ord::get_db_block]
}
