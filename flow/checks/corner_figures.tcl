# ============================================================================
# corner_figures.tcl
# Clock and partition input figures of one corner
# ============================================================================

# Run as: openroad -exit -no_init flow/checks/corner_figures.tcl with LEVEL,
# CORNER and LAYOUT_ROOT set. One corner is loaded, as in sign-off.
set level       $::env(LEVEL)
set corner      $::env(CORNER)
set layout_root [expr {[info exists ::env(LAYOUT_ROOT)] ? $::env(LAYOUT_ROOT) : "build"}]
set build       $layout_root/$level
set ::env(BUILD) $build
set report_file [expr {[info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : "$build/reports/corners_$corner.rpt"}]
set period      1071

proc stop {text} {
  global report_file level corner
  set out [open $report_file w]
  puts $out [format "%-13s %-3s ERROR %s" $level $corner $text]
  close $out
  puts "CORNER FIGURES ERROR: $text"
  exit 2
}

source flow/scripts/read_kit.tcl
source flow/scripts/read_corners.tcl
file mkdir [file dirname $report_file]

foreach suffix {odb spef} {
  if {![file readable $build/6_final.$suffix]} {
    stop "missing $build/6_final.$suffix"
  }
}

# One corner, the level and its partitions' views
read_kit_liberty $corner
read_hardened_liberty $level $corner
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

set out [open $report_file w]
puts $out "Clock and partition input figures of $level at $corner, functional mode"

# Clock slew at register and macro clock pins
set worst_slew 0.0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $out [format "%-32s %10.1f ps  (at %s)" "Clock slew at sinks" $worst_slew $worst_pin]

# Register arrivals
# The spread of the registers' clock arrivals is the level's skew.
write_port_spread $out core_clk $period

# Slew at the partitions' input pins against their budget
set verdict PASS
if {[dict exists $hardened_blocks $level]} {
  set checked 0
  set over 0
  set worst_slew 0.0
  set worst_pin ""
  set worst_limit 0.0
  # Pin limits as the views state them
  # OpenSTA gives Tcl no pin's slew limit, so the views' own lines are read.
  set limits [dict create]
  foreach partition [dict get $hardened_blocks $level] {
    set view [open [hardened_view $partition _[dict get $view_corner_names $corner].lib]]
    set pin ""
    foreach line [split [read $view] "\n"] {
      regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
      if {$pin ne "" && [regexp {^\s*max_transition : ([0-9.]+);} $line -> limit]} {
        dict set limits $partition $pin $limit
      }
    }
    close $view
  }
  foreach inst [get_cells -filter "is_macro == 1" *] {
    set partition [get_property $inst ref_name]
    if {$partition ni [dict get $hardened_blocks $level]} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set pin_name [get_property $pin lib_pin_name]
      if {![dict exists $limits $partition $pin_name]} continue
      set limit [dict get $limits $partition $pin_name]
      incr checked
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
        set worst_limit $limit
      }
    }
  }
  if {!$checked} {
    stop "no partition input of $level carries a max_transition"
  }
  if {$over} {
    set verdict FAIL
  }
  puts $out [format "%-32s %10.1f ps  (at %s, budget %.1f ps)" "Partition input slew" $worst_slew $worst_pin $worst_limit]
  puts $out [format "%-32s %10d of %d" "Partition inputs over budget" $over $checked]
}
puts $out "Verdict $verdict"
close $out
puts [exec cat $report_file]
if {$verdict ne "PASS"} {
  exit 1
}
