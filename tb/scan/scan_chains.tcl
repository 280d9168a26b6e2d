# ============================================================================
# scan_chains.tcl
# Scan chain lengths counted from structural netlists
# ============================================================================

# The lengths file holds a line a chain (chain, flops, inverters), with -1
# flops where the chain is broken. The order file lists each chain's flops.
lassign $argv top expected_chains output
set netlists [lrange $argv 3 end]
set failures 0

proc fail {message} {
  global failures
  puts "SCAN CHAIN FAIL $message"
  incr failures
}

# ============================================================================
# Reading
# ============================================================================

# Only the cells a chain can pass through are kept: scan flops, buffers,
# inverters, AND gates, partitions and macros. Every other cell is functional
# logic. An AND gate passes the chain only where its other input is scan_en.

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

proc bits {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set text [string range $text 1 end-1]
  }
  set result {}
  foreach part [split $text ,] {
    lappend result [net_name $part]
  }
  return $result
}

# Union of nets joined by assign statements
proc root {module net} {
  upvar #0 alias_$module alias
  while {[info exists alias($net)]} {
    set net $alias($net)
  }
  return $net
}

set modules {}
foreach file $netlists {
  set channel [open $file]
  set text [read $channel]
  close $channel

  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[string match endmodule* $statement]} {
      set module ""
      set statement [string trim [string range $statement 9 end]]
    }
    if {$statement eq ""} continue

    set word [lindex [split $statement " \n\t("] 0]
    switch -glob -- $word {
      module {
        regexp {^module\s+(\S+?)\s*\(} $statement -> module
        lappend modules $module
        set cells_$module {}
        array set alias_$module {}
        array set loads_$module {}
        array set ports_$module {}
      }
      input -
      output {
        if {[regexp {^(input|output)\s+\[(\d+):(\d+)\]\s+(.*)$} $statement -> direction high low names]} {
          set width [expr {abs($high - $low) + 1}]
        } else {
          regexp {^(input|output)\s+(.*)$} $statement -> direction names
          set width 1
        }
        foreach name [split $names ,] {
          set ports_${module}([net_name $name]) [list $direction $width]
        }
      }
      wire {}
      assign {
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
          set left [root $module [net_name $left]]
          set right [root $module [net_name $right]]
          if {$left ne $right} {
            set alias_${module}($left) $right
          }
        }
      }
      default {
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance pins]} continue
        set instance [net_name $instance]
        if {[regexp {^(SDF|BUF|HB|INV|CKINV|AND2x)} $cell] || ![string match *_ASAP7_75t_* $cell]} {
          set connections {}
          foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pins] {
            dict set connections $pin [bits $expression]
          }
          lappend cells_$module $instance
          set cell_${module}($instance) [list $cell $connections]
        }
      }
    }
  }
}

if {$top ni $modules} {
  fail "netlist of $top not found in $netlists"
  exit 1
}

# ============================================================================
# Connectivity
# ============================================================================

proc is_partition {cell} {
  global modules
  return [expr {$cell in $modules}]
}

# Net that drives a net through buffers only
proc buffer_source {module net} {
  upvar #0 source_$module source
  while {[info exists source($net)]} {
    set net $source($net)
  }
  return $net
}

proc index_loads {module} {
  upvar #0 cells_$module cells cell_$module cell loads_$module loads source_$module source
  array set source {}
  foreach instance $cells {
    lassign $cell($instance) type connections
    if {[regexp {^(BUF|HB)} $type] && [dict exists $connections A] && [dict exists $connections Y]} {
      set source([root $module [lindex [dict get $connections Y] 0]]) [root $module [lindex [dict get $connections A] 0]]
    }
  }
  foreach instance $cells {
    lassign $cell($instance) type connections
    if {[string match SDF* $type]} {
      if {[dict exists $connections SI]} {
        lappend loads([root $module [lindex [dict get $connections SI] 0]]) [list $instance SI 0]
      }
    } elseif {[is_partition $type]} {
      if {![dict exists $connections scan_in]} continue
      set nets [dict get $connections scan_in]
      set width [llength $nets]
      for {set bit 0} {$bit < $width} {incr bit} {
        set net [lindex $nets [expr {$width - 1 - $bit}]]
        lappend loads([root $module $net]) [list $instance scan_in\[$bit\] 0]
      }
    } elseif {[string match AND2x* $type]} {
      foreach {data enable} {A B B A} {
        set enable_net [buffer_source $module [root $module [lindex [dict get $connections $enable] 0]]]
        if {$enable_net eq "scan_en"} {
          lappend loads([root $module [lindex [dict get $connections $data] 0]]) [list $instance $data 0]
          break
        }
      }
    } elseif {![dict exists $connections A] || ![dict exists $connections Y]} {
      continue
    } elseif {[regexp {^(BUF|HB)} $type]} {
      lappend loads([root $module [lindex [dict get $connections A] 0]]) [list $instance A 0]
    } elseif {[regexp {^(INV|CKINV)} $type]} {
      lappend loads([root $module [lindex [dict get $connections A] 0]]) [list $instance A 1]
    }
  }
}

# Net of an instance pin, with bus pins of partitions split into bits
proc pin_net {module instance pin} {
  upvar #0 cell_$module cell
  set connections [lindex $cell($instance) 1]
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
    set nets [dict get $connections $bus]
    return [root $module [lindex $nets end-$bit]]
  }
  return [root $module [lindex [dict get $connections $pin] 0]]
}

# Scan output port that a net drives, if any
proc output_port {module net chains} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {[root $module "scan_out\[$chain\]"] eq $net} {
      return $chain
    }
  }
  return ""
}

# A flop's output also feeds its functional logic, so the next stage is
# searched breadth first through buffers and inverters. Every scan input,
# partition scan input or scan output found is a candidate.
proc next_stages {module net chains} {
  upvar #0 loads_$module loads
  set found {}
  set frontier [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $frontier]} {
    set further {}
    foreach entry $frontier {
      lassign $entry net inverters
      set port [output_port $module $net $chains]
      if {$port ne ""} {
        lappend found [list port $port $inverters]
      }
      if {![info exists loads($net)]} continue
      foreach load $loads($net) {
        lassign $load instance pin inverting
        if {$pin eq "SI"} {
          lappend found [list flop $instance $inverters]
        } elseif {[string match scan_in* $pin]} {
          lappend found [list partition [list $instance $pin] $inverters]
        } else {
          set out [pin_net $module $instance Y]
          if {![dict exists $seen $out]} {
            dict set seen $out 1
            lappend further [list $out [expr {$inverters + $inverting}]]
          }
        }
      }
    }
    set frontier $further
  }
  return $found
}

# ============================================================================
# Chains
# ============================================================================

# Result of one chain: end port, flops, inverters and flop order
proc trace_chain {module chain chains} {
  upvar #0 cell_$module cell
  global chained_$module
  set net [root $module "scan_in\[$chain\]"]
  set flops 0
  set inverters 0
  set order {}
  set where "scan_in\[$chain\]"
  while {1} {
    set next [next_stages $module $net $chains]
    if {[llength $next] == 0} {
      fail "$module chain $chain breaks after $where"
      return [list "" $flops $inverters $order]
    }
    if {[llength $next] > 1} {
      fail "$module chain $chain forks after $where into [llength $next] stages"
      return [list "" $flops $inverters $order]
    }
    lassign [lindex $next 0] kind target stage_inverters
    incr inverters $stage_inverters
    switch $kind {
      port {
        return [list $target $flops $inverters $order]
      }
      flop {
        if {[info exists chained_${module}($target)]} {
          fail "$module chain $chain reaches $target a second time"
          return [list "" $flops $inverters $order]
        }
        set chained_${module}($target) $chain
        incr flops
        lappend order "$module $target"
        set where $target
        set net [pin_net $module $target QN]
      }
      partition {
        lassign $target instance pin
        set type [lindex $cell($instance) 0]
        regexp {\[(\d+)\]} $pin -> inner
        lassign [partition_chain $type $inner] end inner_flops inner_inverters
        if {$end eq ""} {
          fail "$module chain $chain breaks inside $instance"
          return [list "" $flops $inverters $order]
        }
        incr flops $inner_flops
        incr inverters $inner_inverters
        lappend order "$module $instance $type $inner $inner_flops"
        set where "$instance/scan_out\[$end\]"
        set net [pin_net $module $instance "scan_out\[$end\]"]
      }
    }
  }
}

# Chains of a partition are traced once and reused for each placement
proc partition_chain {type chain} {
  global partition_result
  if {![info exists partition_result($type)]} {
    index_loads $type
    set chains [scan_width $type]
    for {set i 0} {$i < $chains} {incr i} {
      lappend partition_result($type) [trace_chain $type $i $chains]
    }
    check_chains $type $chains $partition_result($type)
  }
  return [lindex $partition_result($type) $chain]
}

proc scan_width {module} {
  upvar #0 ports_$module ports
  if {![info exists ports(scan_in)]} {
    return 0
  }
  return [lindex $ports(scan_in) 1]
}

proc check_chains {module chains results} {
  upvar #0 cells_$module cells cell_$module cell chained_$module chained
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [lindex $results $chain 0]
    if {$end ne "" && $end != $chain} {
      fail "$module chain $chain ends at scan_out\[$end\]"
    }
  }
  set off_chain 0
  foreach instance $cells {
    if {[string match SDF* [lindex $cell($instance) 0]] && ![info exists chained($instance)]} {
      incr off_chain
    }
  }
  if {$off_chain} {
    fail "$module holds $off_chain scan flops on no chain"
  }
}

# ============================================================================
# Top
# ============================================================================

set chains [scan_width $top]
if {$chains != $expected_chains} {
  fail "$top has $chains chains, $expected_chains expected"
}

index_loads $top
set results {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend results [trace_chain $top $chain $chains]
}
check_chains $top $chains $results

# Lengths for the bench, order for the fault copy
set lengths [open $output w]
set orders [open $output.order w]
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $results $chain] end flops inverters order
  if {$end eq "" || $end != $chain} {
    set flops -1
  }
  puts $lengths "$chain $flops $inverters"
  foreach stage $order {
    puts $orders "$chain $stage"
  }

  set parts {}
  set own 0
  foreach stage $order {
    if {[llength $stage] == 2} {
      incr own
    } else {
      if {$own} { lappend parts "$own $top" }
      set own 0
      lappend parts "[lindex $stage 4] [lindex $stage 1]"
    }
  }
  if {$own} { lappend parts "$own $top" }
  puts [format "chain %d  flops %5d  inverters %d  (%s)" $chain $flops $inverters [join $parts " + "]]
}
close $lengths
close $orders

if {$failures} {
  puts "SCAN CHAIN FAIL: $failures errors"
  exit 1
}
puts "SCAN CHAIN PASS: $chains chains"
