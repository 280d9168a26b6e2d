# ============================================================================
# read_corners.tcl
# Slow and fast corners loaded in one session
# ============================================================================

source flow/scripts/read_kit.tcl

# Repair and reports after placement see setup at SS and hold at FF together.
# The macros have a typical view only, so the same file serves both corners.
proc read_corner_liberty {level corners} {
  global platform_dir vt_flavours macro_masters cell_libraries
  global hardened_blocks view_corner_names
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  set lib_dir $platform_dir/lib/NLDM
  foreach corner $corners {
    foreach vt $vt_flavours {
      dict for {group release} $cell_libraries {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    if {[dict exists $hardened_blocks $level]} {
      foreach partition [dict get $hardened_blocks $level] {
        read_liberty -corner $corner [hardened_view $partition _[dict get $view_corner_names $corner].lib]
      }
    }
  }
}

# Hold repair with the scan enable free and the delay cells allowed
# Shift paths need hold repair too, so the scan enable is freed for it.
# The kit's HB delay cells are barred with every *xp* cell. Where a level
# sets hold_delay_cells, a first pass frees them on paths with 60 ps of
# setup to spare, which takes in the scan links, and a second pass mends
# the rest with buffers.
proc repair_hold {margin args} {
  global hold_delay_cells
  unset_case_analysis [get_ports scan_en]

  # Port buffers released
  # Hold repair on an input whose only load is a dont_touch port buffer
  # stops with RSZ-3009, so the port buffers are free while it runs.
  set port_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch] || ![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
    $inst setDoNotTouch 0
    lappend port_buffers $inst
  }

  if {[info exists hold_delay_cells] && $hold_delay_cells} {
    set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -setup_margin 60 {*}$args
    set_dont_use $delay_cells
  }
  repair_timing -hold -hold_margin $margin -setup_margin 0 {*}$args
  foreach inst $port_buffers {
    $inst setDoNotTouch 1
  }
  set_case_analysis 0 [get_ports scan_en]
}

# Routing layers of a level
# Partitions route to M6, the top to M7.
proc level_top_layer {level} {
  global hardened_blocks
  return [expr {[dict exists $hardened_blocks $level] ? "M7" : "M6"}]
}

# Slack and clock figures at both corners, one line each
proc write_timing_summary {file stage} {
  puts $file [format "%-32s %10.1f ps" "Setup WNS (SS)"  [sta::worst_slack -max -corner SS]]
  puts $file [format "%-32s %10.1f ps" "Setup TNS (SS)"  [sta::total_negative_slack -max -corner SS]]
  puts $file [format "%-32s %10.1f ps" "Setup WNS (FF)"  [sta::worst_slack -max -corner FF]]
  puts $file [format "%-32s %10.1f ps" "Hold WNS (FF)"   [sta::worst_slack -min -corner FF]]
  puts $file [format "%-32s %10.1f ps" "Hold TNS (FF)"   [sta::total_negative_slack -min -corner FF]]
  puts $file [format "%-32s %10.1f ps" "Hold WNS (SS)"   [sta::worst_slack -min -corner SS]]
  puts $file [format "%-32s %10.1f ps" "Hold TNS (SS)"   [sta::total_negative_slack -min -corner SS]]
  puts $file [format "%-32s %10.1f ps" "Clock skew, setup" [sta::worst_clock_skew -setup]]
  puts $file [format "%-32s %10.1f ps" "Clock skew, hold"  [sta::worst_clock_skew -hold]]
}

# Clock arrival at the port registers against the mean of all registers
# The sign-off limit is 5% of the period at every corner. Clock gates and
# macros are no registers of the mean, as in the constraints' own measure.
proc write_port_spread {file clock period} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    puts $file "Port registers: $clock has no propagated tree"
    return
  }
  set ports {}
  foreach port [get_ports -quiet [all_inputs -no_clocks]] {
    if {[get_full_name $port] ni {scan_en scan_in}} {
      lappend ports $port
    }
  }
  set port_cells {}
  foreach cell [get_fanout -from $ports -flat -endpoints_only -only_cells -trace_arcs enabled] {
    dict set port_cells [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs enabled] {
    dict set port_cells [get_full_name $cell] 1
  }
  set limit [expr {0.05 * $period}]
  dict for {corner mean} $means {
    set worst 0.0
    set worst_pin ""
    set count 0
    set earliest 1.0
    set latest 0.0
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        set earliest [expr {min($earliest, [dict get $corners $corner])}]
        set latest   [expr {max($latest, [dict get $corners $corner])}]
      }
      set inst [file dirname [get_full_name $pin]]
      if {![dict exists $port_cells $inst] || ![dict exists $corners $corner]} continue
      incr count
      set offset [expr {abs([dict get $corners $corner] - $mean) * 1e12}]
      if {$offset > $worst} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
    }
    puts $file [format "%-32s %10.1f ps" "Mean clock arrival ($corner)" [expr {$mean * 1e12}]]
    puts $file [format "%-32s %10.1f ps  (%.1f to %.1f ps)" "Register arrival spread ($corner)" \
      [expr {($latest - $earliest) * 1e12}] [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
    puts $file [format "%-32s %10.1f ps  (%d registers, limit %.1f ps, at %s)" \
      "Port register spread ($corner)" $worst $count $limit $worst_pin]
  }
}

# Picture of a stage, without the power grid
proc save_stage_image {path} {
  set ::env(QT_QPA_PLATFORM) offscreen
  save_image -resolution 0.1 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $path
}
