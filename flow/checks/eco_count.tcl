# ============================================================================
# eco_count.tcl
# Instances added, moved or changed by the revision B ECO
# ============================================================================

# Filler, decap and tap cells are left out, since the finish stage places
# them afresh around any change.
set frozen_odb $::env(FROZEN_ODB)
set eco_odb    $::env(ECO_ODB)
set limit      [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 300}]

proc cell_states {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set states [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  return $states
}

set frozen [cell_states $frozen_odb]
set eco    [cell_states $eco_odb]

set added   {}
set removed {}
set moved   {}
set resized {}
dict for {name state} $eco {
  if {![dict exists $frozen $name]} {
    lappend added $name
    continue
  }
  set before [dict get $frozen $name]
  if {[lrange $before 1 end] ne [lrange $state 1 end]} {
    lappend moved $name
  } elseif {[lindex $before 0] ne [lindex $state 0]} {
    lappend resized $name
  }
}
dict for {name state} $frozen {
  if {![dict exists $eco $name]} {
    lappend removed $name
  }
}

set total [expr {[llength $added] + [llength $moved]}]
puts [format "%-32s %10d" "Instances added" [llength $added]]
puts [format "%-32s %10d" "Instances moved" [llength $moved]]
puts [format "%-32s %10d" "Instances resized in place" [llength $resized]]
puts [format "%-32s %10d" "Instances removed" [llength $removed]]
puts [format "%-32s %10d  (limit %d)" "Added and moved" $total $limit]
foreach {label names} [list added $added moved $moved resized $resized removed $removed] {
  foreach name $names {
    puts "$label $name"
  }
}
if {$total > $limit} {
  puts "ECO COUNT FAIL: $total instances added or moved, limit $limit"
  exit 1
}
puts "ECO COUNT PASS: $total instances added or moved, limit $limit"
