# ============================================================================
# place.tcl
# Scan swap, placement, repair and abstracts of one level
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)
set start_time [clock seconds]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${level}_func.sdc"}]

source flow/scripts/read_kit.tcl

# Design at the slow corner
read_kit_liberty SS
read_hardened_liberty $level SS
read_db $build/3_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Scan flop swap
# The swap rebuilds every flop, so the constraints are read after it, or
# the exceptions that name flops would lose their objects.
set scan_step swap
source flow/scripts/scan_insert.tcl

read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Cell area and free area of the core
proc free_area {x0 y0 x1 y1} {
  global block dbu
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set width  [expr {min($x1, [$box xMax] / double($dbu)) - max($x0, [$box xMin] / double($dbu))}]
    set height [expr {min($y1, [$box yMax] / double($dbu)) - max($y0, [$box yMin] / double($dbu))}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area - $width * $height}]
    }
  }
  return $area
}

proc cell_area {insts} {
  global dbu
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / $dbu / $dbu}]
}

set core [ord::get_core_area]
set core_free  [free_area {*}$core]
set core_cells [cell_area [$block getInsts]]
set utilization [expr {$core_cells / $core_free}]
puts [format "Cells %.0f um2 in %.0f um2 free: %.1f%%" $core_cells $core_free [expr {100 * $utilization}]]

# Regions
# Only the regions given a fence box in fenced_regions become fences, and
# only where their members fit. The legalizer keeps every other cell out of
# a fence, while the global placer does not, so a fence suits a region that
# no other logic needs. The other regions are reported only.
source flow/$level/regions.tcl
set region_fill_limit 0.80
foreach {name box patterns} $placement_regions {
  if {![dict exists $fenced_regions $name]} continue
  set fence [dict get $fenced_regions $name]
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  set fill [expr {[cell_area $members] / [free_area {*}$fence]}]
  if {![llength $members] || $fill > $region_fill_limit} {
    puts [format "Region %s left open: %d members fill %.0f%% of it" $name [llength $members] [expr {100 * $fill}]]
    continue
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $fence x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %s fenced: %d members fill %.0f%% of it" $name [llength $members] [expr {100 * $fill}]]
}

# Guide regions
# A guide region holds its group through global placement and repair, and
# is taken off before legalization. The legalizer then moves every cell only
# locally, and keeps no other cell out of the region. A group takes the
# instances that its patterns match, then each cell matched by
# feeder_patterns whose loads all lie in that group.
proc group_of_loads {inst} {
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set group [[$load getInst] getGroup]
      if {$group eq "NULL"} {
        return {}
      }
      if {[lsearch -exact $groups [$group getName]] < 0} {
        lappend groups [$group getName]
      }
    }
  }
  return $groups
}

set guide_groups {}
if {[info exists guided_regions]} {
  foreach {name boxes patterns} $guided_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set free 0.0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
      set free [expr {$free + [free_area $x0 $y0 $x1 $y1]}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      foreach pattern $patterns {
        if {[regexp $pattern [$inst getName]]} {
          $group addInst $inst
          break
        }
      }
    }
    dict set guide_groups $name [list $group $free]
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    foreach pattern $feeder_patterns {
      if {[regexp $pattern [$inst getName]]} {
        set groups [group_of_loads $inst]
        if {[llength $groups] == 1} {
          [lindex [dict get $guide_groups [lindex $groups 0]] 0] addInst $inst
        }
        break
      }
    }
  }
  dict for {name entry} $guide_groups {
    lassign $entry group free
    set members [$group getInsts]
    puts [format "Guide region %s: %d members fill %.0f%% of it" $name [llength $members] \
      [expr {100 * [cell_area $members] / $free}]]
  }
}

# Global placement
# The target density sits ten points above the utilization unless the level
# sets its own margin, as the cells fill the banks' channels and leave the
# rest for repair.
if {![info exists density_margin]} {
  set density_margin 0.10
}
set density [expr {min(0.95, $utilization + $density_margin)}]
global_placement -timing_driven -routability_driven -density $density

# Scan stitch by location
set scan_step stitch
source flow/scripts/scan_insert.tcl

# Spare gates
# A level that names spare_clusters gets a cluster of spare gates at each
# point, every input on one tie cell of the cluster, for later metal-only
# changes. They are dont_touch, so that repair neither sizes nor removes them.
set spare_masters {
  NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AOI21x1 OAI21x1 AOI22x1 XOR2x1 BUFx4f
}
if {[info exists spare_clusters]} {
  set db [ord::get_db]
  set spare_count 0
  foreach point $spare_clusters {
    lassign $point x y
    set index [expr {$spare_count / [llength $spare_masters]}]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${index}_tie]
    set tie_net [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set position 0
    foreach name $spare_masters {
      set inst [odb::dbInst_create $block [$db findMaster ${name}_ASAP7_75t_L] spare_${index}_$position]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      $inst setLocation [expr {round(($x + 0.6 * ($position % 4)) * $dbu)}] \
        [expr {round(($y + 0.27 * ($position / 4)) * $dbu)}]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr position
      incr spare_count
    }
    $tie_net setDoNotTouch 1
  }
  puts "Spare gates: $spare_count in [llength $spare_clusters] clusters"
}

# Port buffers
# Every data port meets a buffer of its own. Without them two scorer inputs
# reached their flops directly once hold repair left them alone. The
# buffers are dont_touch, so that repair keeps them, and scan_en is freed
# first, since the command passes over inputs under case analysis.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 [get_ports scan_en]
set port_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr port_buffers
}
puts "Port buffers: $port_buffers"

# Repair
# SLVT cells are left to timing repair, which swaps only cells on failing
# paths, and the share is checked against the limit of 35% below.
set setup_margin 10
estimate_parasitics -placement

# The functional constraints hold scan_en at 0, and repair_design skips a
# constant net, so the enable is freed while the design is repaired.
unset_case_analysis [get_ports scan_en]
repair_electrical 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin

# Legalization
# The guide regions' members are counted before their groups are taken off.
set guide_members [dict create]
dict for {name entry} $guide_groups {
  set group [lindex $entry 0]
  set region [$group getRegion]
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set guide_members $name [list [$group getInsts] $boxes]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/4_place.odb

# Reports
estimate_parasitics -placement
set report $build/reports/place.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set summary [open $build/reports/place_summary.rpt w]
puts $summary "Placement of $level"
puts $summary [format "%-24s %10.1f ps" "Setup WNS (SS)" [sta::worst_slack -max]]
puts $summary [format "%-24s %10.1f ps" "Setup TNS (SS)" [sta::total_negative_slack -max]]
set core_cells [cell_area [$block getInsts]]
puts $summary [format "%-24s %10.1f %%  (%.0f of %.0f um2)" "Utilization, core" \
  [expr {100 * $core_cells / $core_free}] $core_cells $core_free]

# Utilization by region, cells counted by their centre
foreach {name box patterns} $placement_regions {
  lassign $box x0 y0 x1 y1
  set inside {}
  set members {}
  set members_inside {}
  foreach inst [$block getInsts] {
    set cell_box [$inst getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2.0 / $dbu}]
    set is_inside [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
    if {$is_inside} {
      lappend inside $inst
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        if {$is_inside} {
          lappend members_inside $inst
        }
        break
      }
    }
  }
  set free [free_area $x0 $y0 $x1 $y1]
  set area [cell_area $inside]
  puts $summary [format "%-24s %10.1f %%  (%.0f of %.0f um2)" "Utilization, $name" \
    [expr {100 * $area / $free}] $area $free]
  if {[llength $members]} {
    set member_area [cell_area $members]
    set inside_area [cell_area $members_inside]
    puts $summary [format "%-24s %10.1f %%  (%.0f of %.0f um2)" "Members inside, $name" \
      [expr {100 * $inside_area / $member_area}] $inside_area $member_area]
  }
}

# Guide region members inside their region after legalization
dict for {name entry} $guide_members {
  lassign $entry members boxes
  set inside {}
  foreach inst $members {
    set cell_box [$inst getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lappend inside $inst
        break
      }
    }
  }
  puts $summary [format "%-24s %10.1f %%  (%.0f of %.0f um2, %d of %d cells)" "Guide members in, $name" \
    [expr {100 * [cell_area $inside] / [cell_area $members]}] [cell_area $inside] [cell_area $members] \
    [llength $inside] [llength $members]]
}

# Share of SLVT cells, taps left out
set slvt_limit 35.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr logic_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
puts $summary [format "%-24s %10.1f %%  (%d of %d cells, limit %.0f%%)" "SLVT share" \
  $slvt_share $slvt_cells $logic_cells $slvt_limit]
if {$slvt_share > $slvt_limit} {
  puts "SLVT share [format %.1f $slvt_share]% is over the limit of $slvt_limit%"
}
puts $summary [format "%-24s %10d s" "Run time to here" [expr {[clock seconds] - $start_time}]]
close $summary

# Static drop at the default activity, fed over the supply pins
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL
}

# Picture of the cells, without the grid
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.1 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $build/reports/place.png

# Routing overflow estimate
# Partitions route to M6, the top to M7.
set top_layer [expr {[dict exists $hardened_blocks $level] ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
if {![info exists estimate_layer_adjustments]} {
  set estimate_layer_adjustments [list M2-$top_layer 0.25]
}
foreach {layers adjustment} $estimate_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $build/reports/place_congestion.rpt

# Wires across the level's cuts
# A vertical cut over a stretch of y counts the global-route guides of the
# horizontal layers that span it, against the tracks of those layers there.
if {[info exists routing_cuts]} {
  set summary [open $build/reports/place_summary.rpt a]
  foreach {name x y0 y1} $routing_cuts {
    set cut_x [expr {round($x * $dbu)}]
    set cut_y0 [expr {round($y0 * $dbu)}]
    set cut_y1 [expr {round($y1 * $dbu)}]
    set wires [dict create]
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [$guide getLayer]
        if {[$layer getDirection] ne "HORIZONTAL"} continue
        if {[$box xMin] < $cut_x && [$box xMax] > $cut_x && [$box yMax] > $cut_y0 && [$box yMin] < $cut_y1} {
          dict incr wires [$layer getName]
        }
      }
    }
    set total_wires 0
    set total_tracks 0
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL" || ![dict exists $wires [$layer getName]]} continue
      set tracks 0
      foreach track_y [$grid getGridY] {
        if {$track_y > $cut_y0 && $track_y < $cut_y1} { incr tracks }
      }
      set used [dict get $wires [$layer getName]]
      incr total_wires $used
      incr total_tracks $tracks
      puts $summary [format "%-24s %10d wires on %d tracks, %.0f%%" "Cut $name, [$layer getName]" \
        $used $tracks [expr {100.0 * $used / max(1, $tracks)}]]
    }
    puts $summary [format "%-24s %10d wires on %d tracks, %.0f%%" "Cut $name" \
      $total_wires $total_tracks [expr {100.0 * $total_wires / max(1, $total_tracks)}]]
  }
  close $summary
}

# Abstracts of a partition, one corner a session
if {![dict exists $hardened_blocks $level]} {
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  foreach corner {SS FF TT} {
    set ::env(CORNER) $corner
    exec openroad -exit -no_init -threads $threads flow/scripts/abstract.tcl \
      >& $build/reports/abstract_$corner.log
  }
}
