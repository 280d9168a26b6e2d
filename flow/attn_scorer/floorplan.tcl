# ============================================================================
# floorplan.tcl
# Block scorer outline, summary macros and pins
# ============================================================================

# Outline, from the fakeram7_64x256 macro of 33.25 x 46.80 um
#   width   4 x 33.25 + 2 x 58.98 region + 20.97 loop column = 271.94 (5036 sites)
#   height  46.80 macro row + 6.64 south band + two edge rows = 54.00 (200 rows)
#   free    14,538 core - 6,224 macros = 8,314 um2, 3,991 um2 of cells at 48%
# The core stops one row short of the south and north edges, so that the
# outer rails keep their vias and the M5 straps end clear of the pins.
set die_width  271.944
set die_height 54.000
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0.270 $die_width [expr {$die_height - 0.270}]" \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Summary macros along the north edge, west to east
# The even and odd pairs face their pin edges across regions A and B, and
# the loop column stands between the backs of the inner two. Origins are on
# the site grid in x and on the M4 track pitch in y.
set macro_y 6.912
set macro_columns {
  cmax_even {0.000   MY}
  cmin_even {92.232  R0}
  cmax_odd  {146.448 MY}
  cmin_odd  {238.680 R0}
}
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram7_64x256" *] {
  set name [get_full_name $inst]
  regexp {u_(cmax|cmin)_(even|odd)} $name -> code parity
  lassign [dict get $macro_columns ${code}_$parity] x orientation
  place_macro -macro_name $name -location [list $x $macro_y] \
    -orientation $orientation -exact
}

# Row keep-out beside the macros
set macro_halo_x 1.080
set macro_halo_y 0.540

# Pins on the south edge, M5
# The query enters under region A and the summary under region B, next to
# their registers at the foot of each region. The narrow ports stand under
# the loop column with the clock at the middle of the edge.
set narrow_ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {![string match sum_data* $name] && ![string match qry_data* $name] && $name ne "core_clk"} {
    lappend narrow_ports $name
  }
}
set narrow_ports [lsort -dictionary $narrow_ports]
set half [expr {[llength $narrow_ports] / 2}]
spread_pins [bus_bits qry_data 0 127]  M5 south  34.00  91.50
spread_pins [lrange $narrow_ports 0 [expr {$half - 1}]] M5 south 116.00 135.70
spread_pins core_clk                   M5 south 135.70 136.24
spread_pins [lrange $narrow_ports $half end] M5 south 136.24 156.00
spread_pins [bus_bits sum_data 0 127]  M5 south 180.50 238.00
