# ============================================================================
# floorplan.tcl
# KV slice outline, banks and pins
# ============================================================================

# Outline, from the fakeram_256x128 bank of 16.72 x 84.00 um
#   width   2 x (2 x 16.72 + 14.60 logic region) = 96.08, rounded to 1780 sites = 96.12
#   height  0.29 + 84.00 value row + 84.00 key row + 15.85 north band = 184.14
#   free    17,648 core - 11,236 banks = 6,412 um2, 3,591 um2 of cells at 56%
# The core stops one row short of the south and north edges, so that the
# outer rails keep their vias and the M5 straps end clear of the pins.
set die_width  96.120
set die_height 184.140
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0.270 $die_width [expr {$die_height - 0.270}]" \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Bank columns, west to east
# Each pair faces its pin edges across a logic region and the pairs stand
# back to back. Origins are on the site grid in x and on the M4 track pitch
# in y, so that the bank pins sit on M4 tracks.
set bank_columns {
  0 {0.000  MY}
  1 {31.320 R0}
  2 {48.060 MY}
  3 {79.380 R0}
}
set bank_rows {
  val 0.288
  key 84.288
}
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] {
  set name [get_full_name $inst]
  regexp {u_(key|val)_bank([0-3])} $name -> row column
  lassign [dict get $bank_columns $column] x orientation
  place_macro -macro_name $name -location [list $x [dict get $bank_rows $row]] \
    -orientation $orientation -exact
}

# Row keep-out beside the banks
set macro_halo_x 1.080
set macro_halo_y 0.540

# Pins on the north edge, M5
# Each half's query and row bits stand above its own region, and the narrow
# ports stand in the middle with the clock at the centre.
set narrow_ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {![string match wr_data* $name] && ![string match qry_data* $name] && $name ne "core_clk"} {
    lappend narrow_ports $name
  }
}
set narrow_ports [lsort -dictionary $narrow_ports]
set half [expr {[llength $narrow_ports] / 2}]
spread_pins [bus_bits wr_data 0 63]       M5 north  0.50 20.00
spread_pins [bus_bits qry_data 0 63]      M5 north 20.00 35.50
spread_pins [lrange $narrow_ports 0 [expr {$half - 1}]] M5 north 35.50 47.80
spread_pins core_clk                      M5 north 47.80 48.30
spread_pins [lrange $narrow_ports $half end] M5 north 48.30 60.50
spread_pins [bus_bits qry_data 64 127]    M5 north 60.50 76.00
spread_pins [bus_bits wr_data 64 127]     M5 north 76.00 95.60
