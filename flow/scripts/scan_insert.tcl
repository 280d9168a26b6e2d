# ============================================================================
# scan_insert.tcl
# Scan flop swap and location-ordered chain stitching
# ============================================================================

# Sourced twice by the place stage on the flat database:
#   set scan_step swap;   source flow/scripts/scan_insert.tcl   (before global placement)
#   set scan_step stitch; source flow/scripts/scan_insert.tcl   (after global placement)

set block [ord::get_db_block]
set db    [ord::get_db]
set top   [$block getName]

# Core chains 0 to 7 at every level, and chain 8 on ring_clk at the top
set core_chains 8

if {$scan_step ni {swap stitch}} {
  error "scan_insert: scan_step must be swap or stitch"
}

# ============================================================================
# Swap
# ============================================================================

if {$scan_step eq "swap"} {
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0

  foreach flop [$block getInsts] {
    set master [[$flop getMaster] getName]

    # Flops with an asynchronous reset (DFFASRHQN, the reset synchronizers)
    # have no scan twin and stay out of the chains.
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive flavor]} {
      if {[regexp {^DFF(H|L)Qx|^DFFLQN} $master]} {
        error "scan_insert: $master at [$flop getName] has no rising-edge scan twin with QN"
      }
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]

    # SDFH has the pins of DFFHQN plus SE and SI, so the flop is rebuilt under its own name
    set name [$flop getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }

  puts "scan_insert: $swapped flops swapped to scan flops"
}

# ============================================================================
# Stitch
# ============================================================================

if {$scan_step eq "stitch"} {

  # Clock of each scan flop
  # Before the tree a flop's clock comes from its port directly or through a
  # clock gate, a buffer or an inverter.
  set core_flops {}
  set ring_flops {}
  foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    set net [[$flop findITerm CLK] getNet]
    set clock ""
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        set clock [[lindex $ports 0] getName]
        break
      }
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
      }
      if {$driver eq ""} break
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} { set input [$driver findITerm A] }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    switch $clock {
      core_clk { lappend core_flops $flop }
      ring_clk { lappend ring_flops $flop }
      default  { error "scan_insert: no clock port found for [$flop getName]" }
    }
  }

  # Port edge
  # Chains run away from the edge that holds the scan ports and come back.
  set die [$block getDieArea]
  set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set edge_distance [dict create \
    west  [expr {$pin_x - [$die xMin]}] \
    east  [expr {[$die xMax] - $pin_x}] \
    south [expr {$pin_y - [$die yMin]}] \
    north [expr {[$die yMax] - $pin_y}]]
  set port_edge [lindex [lsort -stride 2 -index 1 -integer $edge_distance] 0]
  puts "scan_insert: scan ports on the $port_edge edge"

  # Positions of each flop: along the port edge, and depth away from it
  set positions {}
  foreach flop [concat $core_flops $ring_flops] {
    lassign [$flop getLocation] x y
    switch $port_edge {
      west  { dict set positions $flop [list $y [expr {$x - [$die xMin]}]] }
      east  { dict set positions $flop [list $y [expr {[$die xMax] - $x}]] }
      south { dict set positions $flop [list $x [expr {$y - [$die yMin]}]] }
      north { dict set positions $flop [list $x [expr {[$die yMax] - $y}]] }
    }
  }

  # Chain ends
  # Chain i begins at scan_in[i]. A partition ends it at scan_out[i]. The top
  # ends its own part at the gate that the RTL puts between scan_in[i] and the
  # scorer's scan_in[i], found as the first load past any buffers, and the RTL
  # chains on through the slices to scan_out[i].
  set chain_ends {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$top eq "bermejo_attn"} {
      set net [$start getNet]
      while 1 {
        set loads {}
        foreach pin [$net getITerms] {
          if {[$pin isInputSignal]} { lappend loads $pin }
        }
        if {[llength $loads] != 1} {
          error "scan_insert: scan_in\[$chain\] reaches [llength $loads] loads on [$net getName], not one gate"
        }
        set end [lindex $loads 0]
        if {![string match BUF* [[[$end getInst] getMaster] getName]]} break
        set net [[[$end getInst] findITerm Y] getNet]
      }
      puts "scan_insert: chain $chain ends at [[$end getInst] getName]/[[$end getMTerm] getName]"
    } else {
      set end [$block findBTerm "scan_out\[$chain\]"]
    }
    lappend chain_ends [list $start $end]
  }

  # Stripes
  # The core flops are cut into one stripe a chain along the port edge, in the
  # order of the chains' scan_in pins, so every chain holds an equal share.
  set pin_order {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    if {$port_edge in {west east}} {
      lappend pin_order [list $chain [$box yMin]]
    } else {
      lappend pin_order [list $chain [$box xMin]]
    }
  }
  set pin_order [lsort -integer -index 1 $pin_order]
  set pin_along [dict create {*}[join $pin_order]]

  set along {}
  foreach flop $core_flops {
    lappend along [list $flop {*}[dict get $positions $flop]]
  }
  set along [lsort -integer -index 1 $along]

  set stripes {}
  set total [llength $along]
  for {set rank 0} {$rank < $core_chains} {incr rank} {
    set first [expr {$rank * $total / $core_chains}]
    set last  [expr {($rank + 1) * $total / $core_chains - 1}]
    dict set stripes [lindex $pin_order $rank 0] [lrange $along $first $last]
  }
  if {$top eq "bermejo_attn"} {
    set ring_stripe {}
    foreach flop $ring_flops {
      lappend ring_stripe [list $flop {*}[dict get $positions $flop]]
    }
    dict set stripes $core_chains [lsort -integer -index 1 $ring_stripe]
    lappend chain_ends [list [$block findBTerm "scan_in\[$core_chains\]"] \
                             [$block findBTerm "scan_out\[$core_chains\]"]]
  }

  # Stitch each chain
  foreach chain [lsort -integer [dict keys $stripes]] {
    set stripe [dict get $stripes $chain]
    lassign [lindex $chain_ends $chain] start end
    if {![llength $stripe]} {
      puts "scan_insert: chain $chain holds no flop of this level"
      continue
    }

    # Out along the half nearer the scan input, back along the other half
    set half [expr {[llength $stripe] / 2}]
    set lower [lrange $stripe 0 [expr {$half - 1}]]
    set upper [lrange $stripe $half end]
    if {[dict exists $pin_along $chain] && [dict get $pin_along $chain] > [lindex $stripe $half 1]} {
      lassign [list $upper $lower] lower upper
    }
    set outward [lsort -integer -index 2 $lower]
    set inward  [lsort -integer -index 2 -decreasing $upper]
    set order {}
    foreach entry [concat $outward $inward] {
      lappend order [lindex $entry 0]
    }

    # Flops of one clock net together
    # A link from the register tree into a gated subtree, or between two
    # gated subtrees, shares only the clock root, and 5% OCV on the rest of
    # both clock paths outweighs a flop's clock-to-output delay. At the top
    # of run 43 such links took 4,489 of 6,884 hold buffers. Where a level
    # asks for it, each clock net's flops stand together, the groups in the
    # order of their mean position along the chain.
    if {[info exists scan_group_by_clock] && $scan_group_by_clock} {
      set group_of [dict create]
      set group_sum [dict create]
      set group_count [dict create]
      set position 0
      foreach flop $order {
        set group [[[$flop findITerm CLK] getNet] getName]
        dict set group_of $flop $group
        dict incr group_sum $group $position
        dict incr group_count $group
        incr position
      }
      set ranked {}
      set position 0
      foreach flop $order {
        set group [dict get $group_of $flop]
        set mean [expr {double([dict get $group_sum $group]) / [dict get $group_count $group]}]
        lappend ranked [list $flop $mean $group $position]
        incr position
      }
      set ranked [lsort -real -index 1 [lsort -dictionary -index 2 [lsort -integer -index 3 $ranked]]]
      set order {}
      foreach entry $ranked {
        lappend order [lindex $entry 0]
      }
    }

    # A synchronizer's first stage never drives the chain's end
    set last_index [expr {[llength $order] - 1}]
    for {set index $last_index} {$index >= 0} {incr index -1} {
      if {![string match stage1* [lindex [split [[lindex $order $index] getName] /] end]]} break
    }
    if {$index < 0} {
      error "scan_insert: chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Start at the scan input's net
    set net [$start getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$start getName]]
      $start connect $net
    }
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
    }

    # A port takes the chain's end through a buffer of its own, since the
    # last flop's output also feeds logic
    if {[string match *dbBTerm* $end]} {
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
      [$buffer findITerm Y] connect $net
      set pin_box [[lindex [$end getBPins] 0] getBBox]
      set core_box [$block getCoreArea]
      set x [expr {min(max([$pin_box xMin], [$core_box xMin]), [$core_box xMax] - 2000)}]
      set y [expr {min(max([$pin_box yMin], [$core_box yMin]), [$core_box yMax] - 2000)}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }

    # End at the scan output, dropping the tie that held it low
    # Synthesis may have left buffers between the tie and the port, so the
    # cells that drive nothing else are removed back to the tie.
    set old [$end getNet]
    $end disconnect
    $end connect $net
    while {$old ne "NULL" && $old ne $net} {
      set loads [llength [$old getBTerms]]
      set driver ""
      foreach pin [$old getITerms] {
        if {[$pin isInputSignal]} { incr loads }
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
      }
      if {$loads > 0} break
      odb::dbNet_destroy $old
      set old "NULL"
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        error "scan_insert: chain $chain port was held by [$driver getName] ($master)"
      }
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set old [$pin getNet] }
      }
      odb::dbInst_destroy $driver
    }
    puts "scan_insert: chain $chain holds [llength $order] flops"
  }
}
