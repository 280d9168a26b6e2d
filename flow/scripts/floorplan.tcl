# ============================================================================
# floorplan.tcl
# Outline, macros, pins, rows and taps of one level
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${level}_func.sdc"}]
file mkdir $build/reports

source flow/scripts/read_kit.tcl

# Netlist and constraints
read_kit_lef
read_hardened_lef $level
read_kit_liberty SS
read_hardened_liberty $level SS
read_verilog $build/1_synth.v
link_design $level
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Bits of a bus port, in the order given
proc bus_bits {name first last} {
  set bits {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins spread evenly over one stretch of an edge, on the layer's tracks
# Vertical layers take the north and south edges, horizontal ones east and west.
proc spread_pins {pins layer edge from to} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch  [ord::dbu_to_microns [$tech_layer getPitch]]
  set offset [ord::dbu_to_microns [$tech_layer getOffset]]
  set depth  [expr {max(0.084, 0.002 / [ord::dbu_to_microns [$tech_layer getWidth]])}]
  set width  [ord::dbu_to_microns [$tech_layer getWidth]]
  set die    [ord::get_die_area]
  set step   [expr {($to - $from) / [llength $pins]}]
  set index  0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      north {set location [list $along [lindex $die 3]]; set size [list $width $depth]}
      south {set location [list $along [lindex $die 1]]; set size [list $width $depth]}
      east  {set location [list [lindex $die 2] $along]; set size [list $depth $width]}
      west  {set location [list [lindex $die 0] $along]; set size [list $depth $width]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Outline, macros and pins of the level
source flow/$level/floorplan.tcl

# Rows cut around macros, taps by the stock step
set tap_master  TAPCELL_ASAP7_75t_R
set tap_distance 25
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# Taps in short rows
# The stock step can leave a row segment beside a macro without a tap, and
# such segments are common in the logic regions. Every segment gets a tap at
# each end unless one lies within the tap distance already, which is kept
# under the 30 um of the kit's rule.
set tap_lib_master [[ord::get_db] findMaster $tap_master]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set added_taps 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set y     [$box yMin]
  set x_min [$box xMin]
  set x_max [expr {[$box xMax] - [$tap_lib_master getWidth]}]
  set row_taps [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}]
  foreach x [list $x_min $x_max] {
    set covered 0
    foreach tap_x $row_taps {
      if {abs($tap_x - $x) <= $tap_distance * $dbu && $tap_x >= $x_min && $tap_x <= $x_max} {
        set covered 1
      }
    }
    if {!$covered} {
      set tap [odb::dbInst_create $block $tap_lib_master "TAP_SHORT_ROW_$added_taps"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
      lappend row_taps $x
      incr added_taps
    }
  }
}
puts "Taps added in short rows: $added_taps"

# Reports
report_design_area
write_db $build/2_floorplan.odb

# The picture is drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.1 $build/reports/floorplan.png
