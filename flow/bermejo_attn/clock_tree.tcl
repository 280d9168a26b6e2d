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
