# ============================================================================
# floorplan.tcl
# Top outline, partitions and pins of Bermejo-ATTN
# ============================================================================

# Outline, from the partitions' outlines
#   width   4 x 106.92 slices + 3 x 1.944 gaps + 2 x 0.864 edges = 435.24 (8060 sites)
#   height  0.27 + 184.14 slices + 34.02 top band + 65.88 scorer + 0.27 = 284.58 (1054 rows), ratio 1.53
#   east    435.24 - 341.01 scorer = 94.23 x 65.88 region for refill, summary and result
# The core stops one row short of the south and north edges, as in the
# partitions. Partition origins sit on multiples of 0.432 um in x, so that
# their M5 pins stay on the top's M5 tracks, and on whole rows in y.
set die_width  435.240
set die_height 284.580
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0.270 $die_width [expr {$die_height - 0.270}]" \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Slices along the south edge, west to east, pins facing the top band
set slice_y 0.270
set slice_pitch 108.864
foreach inst [get_cells -hierarchical -filter "ref_name == attn_slice" *] {
  set name [get_full_name $inst]
  regexp {u_slice([0-3])} $name -> index
  place_macro -macro_name $name -location [list [expr {0.864 + $index * $slice_pitch}] $slice_y] \
    -orientation R0 -exact
}

# Scorer in the north-west corner, pins facing the top band
set top_band [list 184.410 218.430]
foreach inst [get_cells -hierarchical -filter "ref_name == attn_scorer" *] {
  place_macro -macro_name [get_full_name $inst] -location [list 0.000 [lindex $top_band 1]] \
    -orientation R0 -exact
}

# Row keep-out beside the partitions
# The channels beside and between the slices get no rows, as they are
# narrower than two keep-outs, and serve routing only.
set macro_halo_x 1.080
set macro_halo_y 1.080

# Pins
# Query, ring, clocks, resets and scan enter the top band from the west,
# refill comes down from the north into the east region, and the result
# leaves from the east edge beside the band and the east region.
set west_ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {![string match query_data* $name] && ![string match refill_* $name] && ![string match result_* $name]} {
    lappend west_ports $name
  }
}
set west_ports [lsort -dictionary $west_ports]
spread_pins $west_ports                  M4 west  [lindex $top_band 0] 196.000
spread_pins [bus_bits query_data 0 127]  M4 west  196.000 [lindex $top_band 1]
spread_pins [concat [bus_bits refill_tdata 0 255] [bus_bits refill_tdest 0 6] \
  refill_tvalid refill_tready refill_tlast] M5 north 343.000 434.500
spread_pins [concat result_valid result_ready result_last [bus_bits result_data 0 255]] \
  M4 east [lindex $top_band 0] 284.000
