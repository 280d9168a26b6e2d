# ============================================================================
# eco_route.tcl
# Detailed route of the eco stage's database
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)

source flow/scripts/read_kit.tcl

read_kit_lef
read_hardened_lef $level
read_db $::env(ECO_ROUTE_INPUT)

# Nets routed again
# The eco session names the nets to clear, one a line, so that each attempt
# starts from a database that no router has read before.
set block [ord::get_db_block]
set cleared 0
set names {}
if {[file exists $::env(ECO_ROUTE_CLEAR)]} {
  set in [open $::env(ECO_ROUTE_CLEAR)]
  set names [split [string trim [read $in]] "\n"]
  close $in
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco route: $cleared nets cleared"

# Routing layers of the level
set top_layer [expr {[dict exists $hardened_blocks $level] ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

detailed_route -output_drc $::env(ECO_ROUTE_REPORT) -drc_report_iter_step 5 -verbose 1
puts "eco route: [drt::detailed_route_num_drvs] router violations"
write_db $build/6_eco.odb
