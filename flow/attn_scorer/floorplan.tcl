# ============================================================================
# floorplan.tcl
# Block scorer outline, summary macros and pins
# ============================================================================

# Outline, from 7,686 um2 of cells after the scan swap at 48% utilization
#   cells   7,212 um2 synthesized, 7,686 um2 with scan flops
#   free    7,686 / 0.48 = 16,013 um2, plus 6,224 um2 of macros = 22,237 um2
#   width   4 x 33.25 + 93.49 region A + 21.07 loop column + 93.43 region B = 341.01 (6315 sites)
#   height  0.27 + 18.50 foot band + 46.80 macro row + 0.31 = 65.88 (244 rows)
#   free    22,281 core - 6,224 macros = 16,057 um2, 7,686 um2 of cells at 47.9%
# The first outline, 72.36 um high, came from 8,780 um2 of cells, before
# synthesis propagated constants across the bound trees' units.
# The core stops one row short of the south and north edges, so that the
# outer rails keep their vias and the M5 straps end clear of the pins.
set die_width  341.010
set die_height 65.880
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0.270 $die_width [expr {$die_height - 0.270}]" \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Summary macros along the north edge, west to east
# The even and odd pairs face their pin edges across regions A and B, and
# the loop column stands between the backs of the inner two. Origins are on
# the site grid in x and on the M4 track pitch in y.
set macro_y 18.768
set macro_columns {
  cmax_even {0.000   MY}
  cmin_even {126.738 R0}
  cmax_odd  {181.062 MY}
  cmin_odd  {307.746 R0}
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
spread_pins [bus_bits qry_data 0 127]  M5 south  36.00 124.00
spread_pins [lrange $narrow_ports 0 [expr {$half - 1}]] M5 south 150.50 170.25
spread_pins core_clk                   M5 south 170.25 170.79
spread_pins [lrange $narrow_ports $half end] M5 south 170.79 190.50
spread_pins [bus_bits sum_data 0 127]  M5 south 216.00 305.00

# Tie fanout
# Each load of a tie cell gets a tie of its own, placed beside it. Since
# synthesis propagates constants across the bound trees, 7 ties with 46
# loads are left.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
