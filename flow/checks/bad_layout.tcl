# ============================================================================
# bad_layout.tcl
# Deliberate faults in a copy of a placed database
# ============================================================================

# Writes $BAD from $ODB with one macro turned, one port moved off its edge
# and one scan input cut, so that placed_checks.tcl is seen to fail.
source flow/scripts/read_kit.tcl
read_kit_lef
read_hardened_lef $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]

set macro [lindex [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""] 0]
$macro setPlacementStatus PLACED
$macro setOrient MX
puts "turned [$macro getName]"

set port [lindex [$block getBTerms] 0]
foreach bpin [$port getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer 2000 2000 2100 2100
  }
}
puts "moved [$port getName]"

# SCAN_CUT, where it is set, limits the cut to scan flops whose names match it
set scan_cut [expr {[info exists ::env(SCAN_CUT)] ? $::env(SCAN_CUT) : "*"}]
set cut ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match $scan_cut [$inst getName]]} {
    set cut $inst
    [$inst findITerm SI] disconnect
    puts "cut the scan input of [$inst getName]"
    break
  }
}
if {$cut eq ""} {
  puts "no scan flop matches $scan_cut"
  exit 1
}
write_db $::env(BAD)
