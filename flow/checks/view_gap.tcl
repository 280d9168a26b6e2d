# ============================================================================
# view_gap.tcl
# Hold slack out of each partition pin, views against flat
# ============================================================================

# Run as: sta -no_init -exit flow/checks/view_gap.tcl with SESSION set to
# view or flat, CORNER set, and OUT_FILE naming the table.
# The view session times the top on its partitions' timing views, as the
# top's sign-off does. The flat session is the flat timing check itself,
# with the table written after its verdict. Both list, for every output pin
# of a partition instance, the worst hold path through it.
set session  $::env(SESSION)
set corner   $::env(CORNER)
set out_file $::env(OUT_FILE)
set level    bermejo_attn
set ::env(LEVEL) $level
set ::env(MODE)  func

if {$session eq "flat"} {
  source flow/checks/flat_timing.tcl
} elseif {$session eq "view"} {
  set layout_root [expr {[info exists ::env(LAYOUT_ROOT)] ? $::env(LAYOUT_ROOT) : "build"}]
  set ::env(BUILD) $layout_root/$level
  if {[info commands suppress_message] eq ""} {
    proc suppress_message {tool id} {
      suppress_msg $id
    }
  }
  source flow/scripts/read_kit.tcl
  read_kit_liberty $corner
  read_hardened_liberty $level $corner
  suppress_msg 198 199
  read_verilog $layout_root/$level/6_final.v
  link_design $level
  read_spef $layout_root/$level/6_final.spef
  set ::clock_tree_built 1
  read_sdc constraints/${level}_func.sdc
  set_propagated_clock [all_clocks]
} else {
  puts "VIEW GAP ERROR: no session $session"
  exit 2
}

# Output pins of the partition instances
set pins {}
foreach partition [dict get $hardened_blocks $level] {
  foreach inst [get_cells -filter "ref_name == $partition" *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
  }
}
if {![llength $pins]} {
  puts "VIEW GAP ERROR: no partition output pin"
  exit 2
}

# Worst hold path through each pin
set table [open $out_file w]
set count 0
foreach pin $pins {
  set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} continue
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts $table [format "%s %s %.2f" [get_full_name $pin] [get_full_name [get_property $path endpoint]] $slack]
  incr count
}
close $table
puts "VIEW GAP: $count of [llength $pins] partition output pins with a hold path, $session session at $corner"
