# ============================================================================
# hold_classes.tcl
# Hold cells of a final layout, classed by path
# ============================================================================

# Run as: openroad -exit -no_init flow/checks/hold_classes.tcl with LEVEL and
# BUILD set, and CORNER (FF) and REPORT_FILE if wanted.
set level       $::env(LEVEL)
set build       $::env(BUILD)
set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
set report_file [expr {[info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : "$build/reports/hold_classes_$corner.rpt"}]
set sdc_file    constraints/${level}_func.sdc
set start_time  [clock seconds]

proc stop {text} {
  global report_file level corner
  set out [open $report_file w]
  puts $out [format "%-13s %-3s ERROR %s" $level $corner $text]
  close $out
  puts "HOLD CLASSES ERROR: $text"
  exit 2
}

# Inputs present
file mkdir [file dirname $report_file]
if {$corner ni {SS FF TT}} {
  stop "no corner $corner"
}
foreach file [list $build/6_final.odb $build/6_final.spef $sdc_file] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

source flow/scripts/read_kit.tcl

# One corner, as in sign-off
if {[catch {
  read_kit_liberty $corner
  read_hardened_liberty $level $corner
  read_db $build/6_final.odb
  read_spef $build/6_final.spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} message]} {
  stop "inputs not read ($message, see the session log)"
}

# Hold cells by name
# Hold repair names its buffers and delay cells hold<n>, inside modules as
# well. A delay cell of the kit under any other name is counted apart.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set hold_cells {}
set other_delay_cells 0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    lappend hold_cells $inst
    dict incr masters [$master getName]
  } elseif {[string match HB* [$master getName]]} {
    incr other_delay_cells
  }
}
if {![llength $hold_cells]} {
  stop "no hold cell in $build/6_final.odb"
}

# Every driver of a load annotated
# The tree's dummy loads (clkload<n>) drive no net, and have no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation]} {
  stop "no parasitic annotation report"
}
set unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  if {[regexp {^Found} $line] || [string trim $line] eq ""} continue
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || [get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} continue
  incr unannotated
}
if {$unannotated > 0} {
  stop "$unannotated drivers of a net without parasitics in $build/6_final.spef"
}

# Scan enable free, as during hold repair
# Hold repair frees the scan enable so that shift paths are mended too, so
# the functional constraints are read and scan_en is released here.
unset_case_analysis [get_ports scan_en]

# Clock subtree of a clock path
# A subtree is the clock gate that the path passes, or the register tree.
proc clock_subtree {pins} {
  if {![llength $pins]} {
    return port
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $inst ref_name]]} {
      return [get_full_name $inst]
    }
  }
  return "register tree"
}

# Kind of a path's start and end
proc pin_kind {pin side} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    if {[string match scan_en $name]} { return scan_enable }
    if {[string match scan_* $name]} { return scan_port }
    return port
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  set pin_name [get_property $pin lib_pin_name]
  if {[$master isBlock]} {
    return [expr {[string match fakeram* [$master getName]] ? "macro" : "partition"}]
  }
  if {[string match ICG* [$master getName]]} { return clock_gate }
  if {$side eq "end" && $pin_name eq "SI"} { return scan_input }
  if {$side eq "end" && $pin_name eq "SE"} { return scan_enable_pin }
  return register
}

# Class names, in the order of the table
set class_names {
  input      "Input ports to registers"
  output     "Registers to output ports"
  scan_link  "Scan shift links"
  scan_port  "Scan chain ports"
  scan_en    "Scan enable"
  functional "Register to register, functional"
  sram_in    "Registers to SRAM inputs"
  sram_out   "SRAM outputs to registers"
  to_block   "Registers to partition pins"
  from_block "Partition pins to registers"
  gate       "Clock gate enables"
  untimed    "No timed path"
  other      "Other"
}

proc path_class {start end} {
  switch -glob -- "$start,$end" {
    scan_enable,*        { return scan_en }
    *,scan_enable_pin    { return scan_en }
    scan_port,*          { return scan_port }
    *,scan_port          { return scan_port }
    register,scan_input  { return scan_link }
    port,*               { return input }
    *,port               { return output }
    *,clock_gate         { return gate }
    register,macro       { return sram_in }
    macro,register       { return sram_out }
    register,partition   { return to_block }
    partition,register   { return from_block }
    register,register    { return functional }
    default              { return other }
  }
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

proc min_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
  return [$path arrival]
}

# Worst hold path through each cell
# A cell that serves several endpoints is classed by the worst of them. The
# hold cells' own delay along that path is taken off its slack, which gives
# the slack the path would have without them, to within the load they
# take off their drivers.
set rows {}
foreach inst $hold_cells {
  set name   [$inst getName]
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set path_end [find_timing_paths -path_delay min -through [get_pins $name/A]]
  if {$path_end eq ""} {
    dict set rows $name [dict create master [$master getName] area $area class untimed]
    continue
  }
  set path      [$path_end path]
  set pins      [$path pins]
  set start_pin [[$path start_path] pin]
  set end_pin   [$path_end pin]
  set class [path_class [pin_kind $start_pin start] [pin_kind $end_pin end]]
  set served [llength [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]]

  # Hold cells on the path
  set cell_delay 0.0
  foreach pin $pins {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set owner [get_cells -of_objects $pin]
    if {![regexp {(^|/)hold[0-9]+$} [get_full_name $owner]]} continue
    set cell_delay [expr {$cell_delay + [min_arrival $pin] - [min_arrival [get_pins [get_full_name $owner]/A]]}]
  }

  # Clock sides
  # The launch clock path follows the start pin in the path's pins. A port
  # launches at its own arrival, which counts from the reference register.
  set launch_pins [lrange $pins [expr {[lsearch -exact $pins $start_pin] + 1}] end]
  if {[llength $launch_pins]} {
    set launch [min_arrival [lindex $launch_pins 0]]
  } else {
    set launch [[$path start_path] arrival]
  }
  set capture_path [$path_end target_clk_path]
  set capture_pins [expr {$capture_path eq "NULL" ? {} : [$capture_path pins]}]
  set margin   [$path_end margin]
  set required [$path_end data_required_time]
  set arrival  [$path_end data_arrival_time]
  dict set rows $name [dict create master [$master getName] area $area class $class \
    start [get_full_name $start_pin] end [get_full_name $end_pin] served $served \
    slack [picoseconds [$path_end slack]] cell_delay [picoseconds $cell_delay] \
    launch [picoseconds $launch] capture [picoseconds [$path_end target_clk_delay]] \
    clock_term [picoseconds [expr {$required - $margin - $launch}]] margin [picoseconds $margin] \
    data [picoseconds [expr {$arrival - $launch - $cell_delay}]] \
    launch_tree [clock_subtree $launch_pins] capture_tree [clock_subtree $capture_pins]]
}

proc median {values} {
  if {![llength $values]} { return "" }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc figure {value} {
  return [expr {$value eq "" ? "--" : [format %.1f $value]}]
}

# Class table
set out [open $report_file w]
puts $out "Hold cells of $level at $corner, functional mode with scan_en free"
puts $out [format "%-32s %10d" "Hold cells" [llength $hold_cells]]
dict for {name count} $masters {
  puts $out [format "%-32s %10d" "  $name" $count]
}
puts $out [format "%-32s %10d" "Delay cells under other names" $other_delay_cells]
puts $out ""
puts $out "Figures are medians over each class's cells, in ps, on the worst hold path through the cell."
puts $out "Clock is the capture clock less the launch clock, with the uncertainty and less the"
puts $out "reconvergence credit. Data and slack leave out the hold cells on the path."
puts $out ""
puts $out [format "%-34s %6s %9s %9s %7s %8s %7s %7s %7s %8s %8s" \
  Class Cells "Area um2" Endpoints Shared Crossing Clock Hold Data Slack Failing]
set total_cells 0
set total_area  0.0
dict for {class label} $class_names {
  set cells 0
  set area  0.0
  set endpoints [dict create]
  set crossing 0
  set failing 0
  set shared 0
  foreach figure_name {clock_term margin data slack_without} {
    set values($figure_name) {}
  }
  dict for {name row} $rows {
    if {[dict get $row class] ne $class} continue
    incr cells
    set area [expr {$area + [dict get $row area]}]
    if {$class eq "untimed"} continue
    dict set endpoints [dict get $row end] 1
    if {[dict get $row served] > 1} {
      incr shared
    }
    set trees [list [dict get $row launch_tree] [dict get $row capture_tree]]
    if {"port" ni $trees && [lindex $trees 0] ne [lindex $trees 1]} {
      incr crossing
    }
    set slack_without [expr {[dict get $row slack] - [dict get $row cell_delay]}]
    if {$slack_without < 0} {
      incr failing
    }
    lappend values(clock_term) [dict get $row clock_term]
    lappend values(margin)     [dict get $row margin]
    lappend values(data)       [dict get $row data]
    lappend values(slack_without) $slack_without
  }
  if {!$cells} continue
  incr total_cells $cells
  set total_area [expr {$total_area + $area}]
  puts $out [format "%-34s %6d %9.1f %9d %7d %8d %7s %7s %7s %8s %8d" $label $cells $area \
    [dict size $endpoints] $shared $crossing [figure [median $values(clock_term)]] \
    [figure [median $values(margin)]] [figure [median $values(data)]] \
    [figure [median $values(slack_without)]] $failing]
}
puts $out [format "%-34s %6d %9.1f" Total $total_cells $total_area]
puts $out ""
puts $out "Endpoints counts the worst paths' endpoints, and Shared the cells that reach"
puts $out "more than one endpoint. Crossing counts the cells whose launch and capture clocks"
puts $out "come from different subtrees (a clock gate's or the register tree), and Failing"
puts $out "those whose path would fail hold without its hold cells."
puts $out ""

# Cells one per line
puts $out [format "%-12s %-22s %-34s %8s %8s %8s %8s %8s %8s %8s %8s  %s" \
  Cell Master Class Slack Cells Launch Capture Clock Hold Data Served "Start -> end (launch -> capture subtree)"]
dict for {name row} $rows {
  set class [dict get $row class]
  if {$class eq "untimed"} {
    puts $out [format "%-12s %-22s %-34s" $name [dict get $row master] [dict get $class_names $class]]
    continue
  }
  puts $out [format "%-12s %-22s %-34s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8d  %s -> %s (%s -> %s)" \
    $name [dict get $row master] [dict get $class_names $class] [dict get $row slack] \
    [dict get $row cell_delay] [dict get $row launch] [dict get $row capture] \
    [dict get $row clock_term] [dict get $row margin] [dict get $row data] [dict get $row served] \
    [dict get $row start] [dict get $row end] [dict get $row launch_tree] [dict get $row capture_tree]]
}
close $out

puts [format "hold classes: %d cells of %s at %s in %d s, %s" \
  [llength $hold_cells] $level $corner [expr {[clock seconds] - $start_time}] $report_file]
