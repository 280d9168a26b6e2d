# ============================================================================
# flat_timing.tcl
# Flat timing of a level through its partitions' layouts
# ============================================================================

# Run as: sta -no_init -exit flow/checks/flat_timing.tcl with LEVEL, CORNER and MODE set.

set level       $::env(LEVEL)
set corner      $::env(CORNER)
set mode        $::env(MODE)
set layout_root [expr {[info exists ::env(LAYOUT_ROOT)] ? $::env(LAYOUT_ROOT) : "build"}]
set sdc_file    [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${level}_$mode.sdc"}]
set report_dir  [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/timing/$level/${mode}_$corner"}]
set start_time  [clock seconds]
file mkdir $report_dir
file delete -force $report_dir/summary.txt

proc stop {text} {
  global level mode corner report_dir
  set summary [open $report_dir/summary.txt w]
  puts $summary [format "%-13s %-6s %-3s ERROR %s" $level $mode $corner $text]
  close $summary
  puts "FLAT TIMING ERROR: $text"
  exit 2
}

# The kit's message list calls OpenROAD's filter, which sta names otherwise
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source flow/scripts/read_kit.tcl

# Inputs present
if {$corner ni {SS FF TT} || $mode ni {func shift}} {
  stop "no corner $corner or no mode $mode"
}
set partitions [expr {[dict exists $hardened_blocks $level] ? [dict get $hardened_blocks $level] : {}}]
foreach name [list $level {*}$partitions] {
  foreach suffix {v spef} {
    if {![file readable $layout_root/$name/6_final.$suffix]} {
      stop "missing $layout_root/$name/6_final.$suffix"
    }
  }
}
if {![file readable $sdc_file]} {
  stop "missing $sdc_file"
}

# Cells and macros of one corner
# Several corners in one session mix a generated clock's latency, so a
# session loads one corner only. The partitions' timing views are not read.
read_kit_liberty $corner

# Netlists of the level and its partitions
# Fill, decap and tap cells have no Liberty and link as empty black boxes,
# so the link warnings are silenced and every other cell is checked below.
suppress_msg 198 199
read_verilog $layout_root/$level/6_final.v
foreach partition $partitions {
  read_verilog $layout_root/$partition/6_final.v
}
if {[catch {link_design $level} error]} {
  stop "link of $level: $error"
}

set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  if {[$inst liberty_cell] eq "NULL" && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst cell] name]]} {
    dict incr unlinked [[$inst cell] name]
  }
}
$iterator finish
if {[dict size $unlinked]} {
  stop "cells without Liberty: $unlinked"
}

# Partition instances
set partition_paths {}
foreach partition $partitions {
  set found [get_cells -quiet -filter "ref_name == $partition" *]
  if {![llength $found]} {
    stop "$level holds no instance of $partition"
  }
  foreach inst $found {
    dict set partition_paths [get_full_name $inst] $partition
  }
}
puts "partition instances: [dict keys $partition_paths]"

# Parasitics of the level and of each partition instance
if {[catch {read_spef $layout_root/$level/6_final.spef} error]} {
  stop "read_spef of $level: $error"
}
dict for {path partition} $partition_paths {
  if {[catch {read_spef -path $path $layout_root/$partition/6_final.spef} error]} {
    stop "read_spef of $path: $error"
  }
}

# Every driver with a load is annotated, in the level and in each partition
# Outputs left open (the tree's dummy loads) have no net in the SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_file [open $report_dir/annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file

set unannotated [dict create $level 0]
dict for {path partition} $partition_paths {
  dict set unannotated $path 0
}
# A name that cannot be found again counts as a driver with loads.
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  set loads 1
  if {$pin ne "NULL"} {
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_load]} {
        incr loads
      }
    }
    $connected finish
  }
  if {!$loads} continue
  set owner $level
  dict for {path partition} $partition_paths {
    if {[string match $path/* $name]} {
      set owner $path
    }
  }
  dict incr unannotated $owner
}
set short {}
dict for {owner count} $unannotated {
  puts "unannotated drivers with loads in $owner: $count"
  if {$count} {
    lappend short "$owner $count"
  }
}
if {[llength $short]} {
  stop "drivers without parasitics: [join $short {, }] (see annotation.rpt)"
}

# Clock gates open in shift mode
# An ICG whose SE is held at 1 passes no clock edge in OpenSTA, which would
# leave every register behind a gate unclocked in shift mode. SE is held at 0
# on the gates instead, so that their clocks pass as they do when enabled.
set gate_enables [get_pins -quiet -filter "lib_pin_name == SE" \
  -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]]
set gate_enable_names [lmap pin $gate_enables {get_full_name $pin}]
if {[llength $gate_enables]} {
  set_case_analysis 0 $gate_enables
}

# Constraints of one mode on the built tree
# Read after the parasitics, so that the port delays count from a register
# whose routed clock arrival is nearest the mean.
# A name that matches nothing would drop its constraint, so any warning stops
# the run, except the conflict on the gates' SE set above.
#
# The level's own sign-off sees each partition as a view, so its port budgets
# count from the level's register nearest the mean arrival of the level's
# own registers. Here the partitions' registers are in the netlist too, and
# at_mean_arrival would take them into the mean. The session reads a copy of
# the constraints that calls level_reference instead, which ranks the
# level's own registers as at_mean_arrival does.
proc level_reference {clock} {
  global partition_paths level
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set own {}
  dict for {pin corners} $pins {
    set pin_name [sta::get_full_name $pin]
    set inside 0
    foreach path [dict keys $partition_paths] {
      if {[string match $path/* $pin_name]} {
        set inside 1
      }
    }
    if {!$inside} {
      dict set own $pin $corners
    }
  }
  set times {}
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set own_means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $own_means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    stop "no upright register of $level on $name"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts [format "port budget reference of %s: %s, %.1f ps from the mean of %d registers" \
    $name $label [expr {$off * 1e12}] [dict size $own]]
  return [list -clock $name -reference_pin $pin]
}

set session_sdc $report_dir/[file tail $sdc_file]
set source_file [open $sdc_file]
set sdc_source [read $source_file]
close $source_file
set calls [regsub -all {\[at_mean_arrival } $sdc_source {[level_reference } sdc_copy]
if {[llength $partitions] && !$calls} {
  stop "[file tail $sdc_file] has no at_mean_arrival call to count the port budgets from"
}
set copy_file [open $session_sdc w]
puts -nonewline $copy_file $sdc_copy
close $copy_file

set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $session_sdc} error]
set sdc_text [sta::redirect_string_end]
puts $sdc_text
if {$failed} {
  stop "[file tail $sdc_file]: $error"
}
foreach line [split $sdc_text "\n"] {
  if {[regexp {^Warning 1521: .* on pin (\S+)\.$} $line -> pin] && $pin in $gate_enable_names} continue
  if {[regexp {^(Warning|Error)} $line]} {
    stop "[file tail $sdc_file]: $line"
  }
}
set_propagated_clock [all_clocks]

# Macro derate inside the partitions
# Each partition's constraints give its macros, which have a typical view
# only, 10% of derate. The top's constraints name no macro, so the session
# sets the same derate on them.
if {[llength $partitions]} {
  foreach macro $macro_masters {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {[llength $macro_cells]} {
      set_timing_derate -early 0.90 -cell_delay $macro_cells
      set_timing_derate -late  1.10 -cell_delay $macro_cells
    }
  }
}

# Slack
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

# Worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $report_dir/endpoints.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report_dir/endpoints.rpt

# Partition input arrivals against the minimum delay budget
# The earliest rising and the earliest falling arrival at each data input
# of each partition instance are taken at the input's first cell pins
# inside the instance and counted from the mean clock arrival of that
# instance's registers, the reference of the partition's port budgets
# (specification, section 4.5). Every input is written to
# input_arrivals.txt, and one under the budget fails the session at FF and
# SS. INPUT_BUDGET, in ps, replaces the budget for the fault run. An input
# driven by a constant has no arrival and is listed as untimed.
set input_budget [expr {[info exists ::env(INPUT_BUDGET)] ? $::env(INPUT_BUDGET) : 30.0}]
set input_count 0
set input_below 0
set input_untimed 0
set input_earliest {}
if {[llength $partitions]} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set arrivals [open $report_dir/input_arrivals.txt w]
  puts $arrivals "# instance port rise_ps fall_ps first_pins (earliest arrival from the instance's mean register clock, $corner, $mode, budget $input_budget ps)"
  dict for {path partition} $partition_paths {
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get $latencies core_clk] {
      if {![string match $path/* [sta::get_full_name $pin]]} continue
      set sum [expr {$sum + [lindex [dict values $corners] 0]}]
      incr count
    }
    if {!$count} {
      stop "no register of $path on core_clk"
    }
    set mean [expr {$sum / $count * 1e12}]
    puts $arrivals [format "# %s mean register clock arrival %.1f ps over %d registers" $path $mean $count]
    foreach port [get_pins -of_objects [get_cells $path] -filter "direction == input"] {
      set port_name [get_property $port lib_pin_name]
      if {[regexp {^(core_clk|scan_en|scan_in)} $port_name]} continue
      incr input_count

      # First cell pins inside the instance
      set loads {}
      set connected [$port connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] && [$other is_load] && [string match $path/* [sta::get_full_name $other]]} {
          lappend loads $other
        }
      }
      $connected finish
      if {![llength $loads]} {
        stop "$path/$port_name reaches no cell pin inside $path"
      }

      set earliest {}
      foreach edge {rise fall} {
        set times {}
        foreach load $loads {
          set time [get_property $load arrival_min_$edge]
          if {[string is double -strict $time] && abs($time) < 1e6} {
            lappend times $time
          }
        }
        lappend earliest [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] - $mean : ""}]
      }
      set load_names [join [lmap load $loads {sta::get_full_name $load}] ,]
      if {"" in $earliest} {
        puts $arrivals [format "%s %s untimed %s" $path $port_name $load_names]
        incr input_untimed
        continue
      }
      lassign $earliest rise fall
      set early [expr {min($rise, $fall)}]
      if {$early < $input_budget} {
        incr input_below
      }
      if {![llength $input_earliest] || $early < [lindex $input_earliest 0]} {
        set input_earliest [list $early $path/$port_name]
      }
      puts $arrivals [format "%s %s %.1f %.1f %s" $path $port_name $rise $fall $load_names]
    }
  }
  close $arrivals
  if {![llength $input_earliest]} {
    stop "no timed partition data input"
  }
}

# Verdict
# Setup is judged at SS, hold at SS and FF. TT is reported only.
set judged [dict get {SS {setup hold} FF {hold} TT {}} $corner]
set verdict [expr {[llength $judged] ? "PASS" : "REPORT"}]
if {"setup" in $judged && $setup_wns < 0} {
  set verdict FAIL
}
if {"hold" in $judged && $hold_wns < 0} {
  set verdict FAIL
}
if {"hold" in $judged && $input_below} {
  set verdict FAIL
}

# Summary line
set peak_memory 0
set status [open /proc/self/status]
foreach line [split [read $status] "\n"] {
  regexp {^VmHWM:\s+(\d+)} $line -> peak_memory
}
close $status
set line [format "%-13s %-6s %-3s  setup %9.1f %12.1f   hold %9.1f %12.1f ps   %-6s %5d s %5.1f GB" \
  $level $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $verdict \
  [expr {[clock seconds] - $start_time}] [expr {$peak_memory / 1048576.0}]]
set summary [open $report_dir/summary.txt w]
puts $summary $line
if {$input_count} {
  set input_line [format "%-13s %-6s %-3s  inputs %d, earliest %.1f ps at %s, %d under the %.1f ps budget, %d untimed   %s" \
    $level $mode $corner $input_count {*}$input_earliest $input_below $input_budget $input_untimed \
    [expr {"hold" in $judged ? ($input_below ? "FAIL" : "PASS") : "REPORT"}]]
  puts $summary $input_line
  puts $input_line
}
close $summary
puts $line

if {$verdict eq "FAIL"} {
  exit 1
}
