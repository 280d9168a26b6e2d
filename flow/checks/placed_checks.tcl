# ============================================================================
# placed_checks.tcl
# Placed or final layout against the floorplan and scan targets
# ============================================================================

# Run as: openroad -exit -no_init placed_checks.tcl with LEVEL and ODB set.
# Every miss is printed and the script exits with an error at the end.

set level $::env(LEVEL)
set odb   $::env(ODB)
source flow/checks/targets.tcl
source flow/scripts/read_kit.tcl

read_kit_lef
read_hardened_lef $level
read_kit_liberty SS
read_hardened_liberty $level SS
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Fill, decap, tap and end cells carry no logic
proc physical_only {master} {
  return [expr {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" ||
                [string match ENDCAP* [$master getType]] ||
                [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set layer_number {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_number [$layer getName] [$layer getRoutingLevel]
  }
}

# Constraints of every mode match the design, and the functional mode, read
# first, leaves nothing unconstrained. In shift mode OpenSTA passes no edge through
# a clock gate whose test enable is held at 1, so the registers behind the
# gates read as unclocked there. The sign-off's early run times them.
set sdc_files [expr {[info exists ::env(SDC_FILES)] ? $::env(SDC_FILES) : [lsort [glob constraints/${level}_*.sdc]]}]
foreach sdc_file $sdc_files {
  sta::redirect_string_begin
  read_sdc $sdc_file
  set text [sta::redirect_string_end]
  if {![string match *_shift.sdc $sdc_file]} {
    sta::redirect_string_begin
    check_setup -verbose
    append text [sta::redirect_string_end]
  }
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      miss "[file tail $sdc_file]: [string trim $line]"
    }
  }
  puts "constraints [file tail $sdc_file] read"
}

# Utilization
set target [dict get $utilization_target $level]
if {[llength $target]} {
  lassign $target goal below above
  set free [expr {[um [$core dx]] * [um [$core dy]]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {[$master isBlock]} {
      set free [expr {$free - $area}]
    } elseif {![physical_only $master]} {
      set cells [expr {$cells + $area}]
    }
  }
  set utilization [expr {100.0 * $cells / $free}]
  puts [format "utilization %.1f%% against %d%%" $utilization $goal]
  if {$utilization < $goal + $below || $utilization > $goal + $above} {
    miss [format "utilization %.1f%% outside %d to %d%%" $utilization [expr {$goal + $below}] [expr {$goal + $above}]]
  }
}

# SLVT share of the standard cells
if {[info exists ::env(SLVT_LIMIT)]} {
  set slvt_limit $::env(SLVT_LIMIT)
}
set standard_count 0
set standard_area  0.0
set slvt_count     0
set slvt_area      0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  incr standard_count
  set standard_area [expr {$standard_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $area}]
  }
}
set slvt_share [expr {$standard_count ? 100.0 * $slvt_count / $standard_count : 0.0}]
set slvt_area_share [expr {$standard_area > 0 ? 100.0 * $slvt_area / $standard_area : 0.0}]
puts [format "SLVT %d of %d cells (%.1f%%), %.1f of %.1f um2 (%.1f%%), limit %s%% of cells" \
  $slvt_count $standard_count $slvt_share $slvt_area $standard_area $slvt_area_share $slvt_limit]
if {$slvt_share > $slvt_limit} {
  miss [format "SLVT share %.1f%% of cells over %s%%" $slvt_share $slvt_limit]
}

# Macro orientation and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set planned [dict get $macro_orientation $level]
if {[llength $macros] != [llength $planned] / 2} {
  miss "[llength $macros] macros placed, [expr {[llength $planned] / 2}] planned"
}
foreach inst $macros {
  set name [$inst getName]
  set found ""
  foreach {pattern orientation} $planned {
    if {[string match $pattern $name]} {
      set found $orientation
      break
    }
  }
  if {$found eq ""} {
    miss "macro $name is not in the plan"
  } elseif {[$inst getOrient] ne $found} {
    miss "macro $name is [$inst getOrient], planned $found"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
}
set keepout [expr {round($macro_keepout * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set edge [$macro getBBox]
    if {[$box xMax] > [$edge xMin] - $keepout && [$box xMin] < [$edge xMax] + $keepout &&
        [$box yMax] > [$edge yMin] - $keepout && [$box yMin] < [$edge yMax] + $keepout} {
      miss "cell [$inst getName] inside the keep-out of [$macro getName]"
    }
  }
}

# Channels between partitions and to the die edge
if {$level eq "bermejo_attn"} {
  foreach inst $macros {
    set box [$inst getBBox]
    set gaps {}
    lappend gaps [um [expr {[$box xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$box xMax]}]]
    lappend gaps [um [expr {[$box yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$box yMax]}]]
    foreach other $macros {
      if {$other eq $inst} continue
      set next [$other getBBox]
      if {[$next yMin] < [$box yMax] && [$next yMax] > [$box yMin] && [$next xMin] >= [$box xMax]} {
        lappend gaps [um [expr {[$next xMin] - [$box xMax]}]]
      }
    }
    foreach gap $gaps {
      if {$gap > $channel_limit && $gap < 20.0} {
        miss [format "channel of %.2f um beside [$inst getName]" $gap]
      }
    }
  }
}

# Pin sides and layers
set limit [dict get $layer_number [dict get $top_layer $level]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want {}
  foreach {pattern side} [dict get $pin_sides $level] {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  if {![llength $want]} {
    miss "port $name has no planned side"
    continue
  }
  lassign $want edge layers
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set at [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $at $edge]} {
        miss "port $name is not on the $edge edge"
      }
      if {$layer ni $layers} {
        miss "port $name is on $layer, planned $layers"
      }
    }
  }
}

# Supply straps end on the level's top layer
set highest 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
if {$highest != $limit} {
  miss "supply straps reach routing level $highest, planned [dict get $top_layer $level]"
}

# Scan chains, followed from each scan_in through buffers and partitions
# A flop's output also feeds its functional logic, so the search goes
# breadth first through buffers and inverters and takes the nearest scan
# input, partition scan input or scan output. Hold repair strings up to
# a dozen buffers on one scan link at the top, so the search goes 64 deep.
# An AND gate passes the chain where its other input comes from scan_en
# through buffers only, as the top's gate before the scorer's scan_in does.
proc from_scan_enable {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc next_on_chain {start index} {
  set frontier [list $start]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set further {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          return end
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [[$inst findITerm QN] getNet]
        }
        if {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$index\]"} {
          return [[$inst findITerm "scan_out\[$index\]"] getNet]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set passes [regexp {^(BUF|INV|HB)} $master]
        if {[string match AND2x* $master]} {
          set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
          set passes [from_scan_enable [$other getNet]]
        }
        if {$passes} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend further $out
          }
        }
      }
    }
    set frontier $further
  }
  return ""
}

set chained 0
for {set i 0} {$i < [dict get $scan_chains $level]} {incr i} {
  set port [$block findBTerm "scan_in\[$i\]"]
  if {$port eq "NULL"} {
    miss "no port scan_in\[$i\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {$net ne "" && $net ne "NULL" && $length < 100000} {
    set net [next_on_chain $net $i]
    if {$net eq "end"} {
      set ended 1
      break
    }
    incr length
  }
  if {!$ended} {
    miss "chain $i does not reach scan_out\[$i\]"
  }
  puts "chain $i: $length steps"
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      miss "scan flop [$inst getName] has no scan input"
    }
  } elseif {[regexp {^DFFHQN|^DFFHQx} $name]} {
    incr plain_flops
  }
}
puts "scan flops $scan_flops, plain flops $plain_flops"
if {$plain_flops} {
  miss "$plain_flops plain flops left out of scan"
}

if {$misses} {
  puts "PLACED CHECKS FAIL: $misses misses"
  exit 1
}
puts "PLACED CHECKS PASS"
