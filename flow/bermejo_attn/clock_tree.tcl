# ============================================================================
# clock_tree.tcl
# Ring clock leaves of the top
# ============================================================================

# Far ring clock sinks
# The ring reset synchronizer sits at the die's left edge beside its reset
# port, and the tree builder hung it on a leaf whose buffer stands 87 um
# away, which gave 74 ps of slew at TT. Sinks of a ring clock leaf over
# 40 um from its buffer take a buffer of their own at their centroid. The
# ring clock runs at a tenth of the core clock, so the added delay is of no
# account.
set far_reach [expr {40 * $dbu}]
set far_buffers 0
foreach net [$block getNets] {
  if {![string match clknet_*ring_clk* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far_pins {}
  set sum_x 0
  set sum_y 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    if {![[[$term getInst] getMaster] isSequential]} continue
    lassign [$term getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_reach} continue
    lappend far_pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    incr sum_x $x
    incr sum_y $y
  }
  if {![llength $far_pins]} continue
  set count [llength $far_pins]
  incr far_buffers
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $far_pins \
    -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
    -buffer_name clkbuf_ring_far_$far_buffers -net_name clknet_ring_far_$far_buffers
}
puts "Ring clock buffers for far sinks: $far_buffers"

# Partition clock pins
# The tree builder ended the partitions' branch on one leaf buffer for
# three slices, and the wire from it reached a slice's clock pin with
# 284 ps of slew at FF. The partitions' timing views assume a sharp edge
# there, and flat timing found hold 7.7 ps short where the slice's first
# tree buffer took the slow edge. Each partition clock pin takes a buffer
# of its own beside it, and timing repair below works from there.
set partition_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm core_clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lassign [$pin getAvgXY] found pin_x pin_y
  incr partition_buffers
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/core_clk] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_partition_$partition_buffers -net_name clknet_partition_$partition_buffers
}
puts "Partition clock pin buffers: $partition_buffers"

# Register tree against the gated subtrees
# The tree builder balances the ungated register tree and the subtrees
# behind the clock gates by its own delay model, and at SS in run 42 the
# register tree's registers were clocked 53 ps after the gated ones on
# average. The refill input registers, on the register tree's far leaves,
# came 67 ps after the mean of the top's registers. Delay buffers leave the
# register tree's latency chain, one at a time from its end, while each
# brings the two groups' mean latencies at SS closer.
proc group_latency_offset {tree_pins} {
  set sums {0.0 0.0}
  set counts {0 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set group [dict exists $tree_pins [sta::get_full_name $pin]]
    lset sums $group [expr {[lindex $sums $group] + [dict get $corners SS]}]
    lset counts $group [expr {[lindex $counts $group] + 1}]
  }
  return [expr {([lindex $sums 1] / [lindex $counts 1] - [lindex $sums 0] / [lindex $counts 0]) * 1e12}]
}

set tree_root [$block findInst clkbuf_regs_0_core_clk]
set tree_pins {}
foreach net [clock_leaf_nets [[[$tree_root findITerm Y] getNet] getName]] {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] isSequential]} {
      dict set tree_pins [[$term getInst] getName]/[[$term getMTerm] getName] 1
    }
  }
}

# Pins moved to another net
proc move_pins {pins net} {
  foreach term $pins {
    $term disconnect
    $term connect $net
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set offset [group_latency_offset $tree_pins]
puts [format "Register tree after the gated registers: %.1f ps" $offset]
set removed_buffers 0
while 1 {
  set buffer [[[[$tree_root findITerm A] getNet] getFirstOutput] getInst]
  if {![string match delaybuf_* [$buffer getName]]} break
  set input_net  [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach term [$output_net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  move_pins $loads $input_net
  estimate_parasitics -placement
  set next_offset [group_latency_offset $tree_pins]
  if {abs($next_offset) >= abs($offset)} {
    move_pins $loads $output_net
    break
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  set offset $next_offset
  incr removed_buffers
}
estimate_parasitics -placement
puts [format "Register tree delay buffers removed: %d, leaving %.1f ps" $removed_buffers $offset]

# Late port registers
# The tree builder balances each gated subtree by its own model, and in run
# 49's tree stage two gated subtrees of the result transfer reached their
# registers 48 and 53 ps after the mean at SS, against a limit of 53.6 ps,
# where every other port register lay within 35 ps. While the latest port
# register lies more than 40 ps after the mean, the nearest delay buffer on
# its clock path leaves the tree, if that brings every port register closer
# to the mean.
set port_ports {}
foreach port [get_ports -quiet [all_inputs -no_clocks]] {
  if {[get_full_name $port] ni {scan_en scan_in}} {
    lappend port_ports $port
  }
}
set port_cells [dict create]
foreach cell [get_fanout -from $port_ports -flat -endpoints_only -only_cells -trace_arcs enabled] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs enabled] {
  dict set port_cells [get_full_name $cell] 1
}

proc port_register_offsets {port_cells} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set sum 0.0
  dict for {pin corners} $pins {
    set sum [expr {$sum + [dict get $corners SS]}]
  }
  set mean [expr {$sum / [dict size $pins]}]
  set offsets {}
  dict for {pin corners} $pins {
    set name [sta::get_full_name $pin]
    if {[dict exists $port_cells [file dirname $name]]} {
      lappend offsets [list $name [expr {([dict get $corners SS] - $mean) * 1e12}]]
    }
  }
  return [lsort -real -index 1 $offsets]
}

proc worst_offset {offsets} {
  return [expr {max(abs([lindex $offsets 0 1]), abs([lindex $offsets end 1]))}]
}

# Nearest delay buffer above a register's clock pin, through buffers and gates
proc delay_buffer_above {pin_name} {
  global block
  set term [sta::sta_to_db_pin [get_pins $pin_name]]
  while 1 {
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      return $inst
    }
    set term [$inst findITerm A]
    if {$term eq "NULL"} {
      set term [$inst findITerm CLK]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      return NULL
    }
  }
}

set offsets [port_register_offsets $port_cells]
set late_removed 0
while {[lindex $offsets end 1] > 40.0 && [lindex $offsets end 1] >= -[lindex $offsets 0 1]} {
  set buffer [delay_buffer_above [lindex $offsets end 0]]
  if {$buffer eq "NULL"} break
  set input_net  [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach term [$output_net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  move_pins $loads $input_net
  estimate_parasitics -placement
  set next_offsets [port_register_offsets $port_cells]
  if {[worst_offset $next_offsets] >= [worst_offset $offsets]} {
    move_pins $loads $output_net
    estimate_parasitics -placement
    break
  }
  puts [format "Delay buffer %s removed above %s, %.1f ps after the mean" \
    [$buffer getName] [lindex $offsets end 0] [lindex $offsets end 1]]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  set offsets $next_offsets
  incr late_removed
}
puts [format "Delay buffers removed above late port registers: %d, port registers from %.1f to %.1f ps" \
  $late_removed [lindex $offsets 0 1] [lindex $offsets end 1]]
