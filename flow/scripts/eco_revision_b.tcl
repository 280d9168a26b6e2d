# ============================================================================
# eco_revision_b.tcl
# Revision B logic patched into the routed scorer
# ============================================================================

# The frozen routed database takes the logic by which the revision B netlist
# differs from the frozen one. Both netlists come from the same synthesis
# recipe and keep the RTL's modules. The patch is found from the modules'
# connections at the top: a child port that now reads another public net,
# such as the queue's push, is moved to a copy of that net's cone. A cone
# is copied back to registers and to public nets that the database holds,
# so the new module's gates and flops and the top's new gates are copied,
# buffers are left to repair, and an inverter that the database already
# has on the same signal is shared. Register names carry over, so the
# equivalence check can pair them.

set level        $::env(LEVEL)
set build        $::env(BUILD)
set frozen_odb   $::env(FROZEN_ODB)
set netlist_a    $::env(NETLIST_A)
set netlist_b    $::env(NETLIST_B)
set start_time   [clock seconds]

source flow/scripts/read_corners.tcl

read_db $frozen_odb
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Routing session of the level, as the eco stage sets it
set top_layer [level_top_layer $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-$top_layer 0.20
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
remove_fillers
global_route -start_incremental

# ============================================================================
# Netlists
# ============================================================================

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set text_a [read_text $netlist_a]
set text_b [read_text $netlist_b]

# Body of one module, attributes taken out
proc module_body {text name} {
  set start [string first "\nmodule ${name}(" $text]
  if {$start < 0} {
    set start [string first "\nmodule ${name} (" $text]
  }
  if {$start < 0} {
    error "eco: module $name not in the netlist"
  }
  set end [string first "\nendmodule" $text $start]
  return [regsub -all {\(\*[^*]*\*\)} [string range $text $start $end] ""]
}

# A Verilog name without its escape
proc plain_name {token} {
  set token [string trim $token]
  if {[string index $token 0] eq "\\"} {
    set token [string range $token 1 end]
  }
  return [string trim $token]
}

# Net names of one connection, most significant bit first
proc connection_bits {expression widths} {
  set bits {}
  foreach token [split [string map {"{" "" "}" ""} $expression] ","] {
    set token [string trim $token]
    if {$token eq ""} continue
    if {[regexp {^([0-9]+)'h([0-9a-fA-F]+)$} $token -> width value]} {
      scan $value %x number
      for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "CONST[expr {($number >> $bit) & 1}]"
      }
      continue
    }
    set name [plain_name $token]
    if {[dict exists $widths $name] && [dict get $widths $name] > 1} {
      for {set bit [expr {[dict get $widths $name] - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
      }
    } else {
      lappend bits $name
    }
  }
  return $bits
}

# Ports, vector widths, cells and child instances of one module
proc parse_module {body} {
  set ports  [dict create]
  set widths [dict create]
  foreach {- direction range name} [regexp -all -inline {\n\s*(input|output|inout)\s+(\[[0-9]+:0\]\s+)?(\S+);} $body] {
    set width 1
    if {[regexp {\[([0-9]+):0\]} $range -> msb]} {
      set width [expr {$msb + 1}]
    }
    dict set ports [plain_name $name] [list $direction $width]
    dict set widths [plain_name $name] $width
  }
  foreach {- msb name} [regexp -all -inline {\n\s*wire\s+\[([0-9]+):0\]\s+(\S+);} $body] {
    dict set widths [plain_name $name] [expr {$msb + 1}]
  }
  # Every cell ends in a line of its own, and its statement follows the
  # last semicolon before that line.
  set cells [dict create]
  foreach chunk [lrange [split [string map [list "\n  );" "\x01"] $body] "\x01"] 0 end-1] {
    set statement [string range $chunk [expr {[string last ";" $chunk] + 1}] end]
    if {![regexp {^\s*(\S+)\s+(\S+)\s*\((.*)$} $statement -> master name pins]} continue
    set connections [dict create]
    foreach {- pin expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
      dict set connections $pin [connection_bits $expression $widths]
    }
    dict set cells [plain_name $name] [list [plain_name $master] $connections]
  }
  return [dict create ports $ports widths $widths cells $cells]
}

# Modules of revision B by instance path, parsed when first needed
set modules [dict create]
set module_names [dict create "" attn_scorer]

proc module_of {path} {
  global modules module_names text_b
  if {![dict exists $modules $path]} {
    dict set modules $path [parse_module [module_body $text_b [dict get $module_names $path]]]
    dict for {name cell} [dict get $modules $path cells] {
      set master [lindex $cell 0]
      if {[string match {*$*} $master]} {
        dict set module_names [expr {$path eq "" ? $name : "$path/$name"}] "\\$master"
      }
    }
  }
  return [dict get $modules $path]
}

set top_a [parse_module [module_body $text_a attn_scorer]]
set top_b [module_of ""]
unset text_a

# ============================================================================
# Database names
# ============================================================================

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc public {name} {
  return [expr {![regexp {^_[0-9]+_$} $name] && ![string match CONST* $name]}]
}

proc database_name {path name} {
  if {$path eq ""} {
    return [expr {[public $name] ? [escaped $name] : "eco_b_$name"}]
  }
  return "$path/[escaped $name]"
}

proc driven {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

proc output_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# ============================================================================
# Cone copy
# ============================================================================

set resolved    [dict create]
set patch_cells {}
set new_flops   {}
set touched_nets [dict create]
set shared_inverters 0

proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

# Driver of a net in a module: a cell, a child's output port or a port
proc driver_of {path name} {
  set module [module_of $path]
  dict for {cell entry} [dict get $module cells] {
    lassign $entry master connections
    set child [expr {$path eq "" ? $cell : "$path/$cell"}]
    if {[string match {*$*} $master]} {
      set child_module [module_of $child]
      dict for {pin bits} $connections {
        set index [lsearch -exact $bits $name]
        if {$index < 0} continue
        lassign [dict get $child_module ports $pin] direction width
        if {$direction ne "output"} continue
        set bit [expr {$width - 1 - $index}]
        return [list child $child [expr {$width > 1 ? "$pin\[$bit\]" : $pin}]]
      }
      continue
    }
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
      error "eco: no master $master"
    }
    foreach pin [output_pins $db_master] {
      if {[dict exists $connections $pin] && [lindex [dict get $connections $pin] 0] eq $name} {
        return [list cell $cell $master $connections $pin]
      }
    }
  }
  regexp {^([^\[]+)(\[([0-9]+)\])?$} $name -> port - bit
  if {[dict exists $module ports $port]} {
    return [list port $port [expr {$bit eq "" ? 0 : $bit}]]
  }
  error "eco: no driver of $name in '$path'"
}

# Database net that carries a revision B net
proc resolve {path name} {
  global block resolved
  set key "$path|$name"
  if {[dict exists $resolved $key]} {
    return [dict get $resolved $key]
  }
  if {[string match CONST* $name]} {
    error "eco: constant $name in the patch"
  }
  if {[public $name]} {
    set net [$block findNet [database_name $path $name]]
    if {$net ne "NULL" && [driven $net]} {
      dict set resolved $key $net
      return $net
    }
  }
  set driver [driver_of $path $name]
  switch [lindex $driver 0] {
    child {
      set net [resolve [lindex $driver 1] [lindex $driver 2]]
    }
    port {
      lassign $driver - port bit
      set parent [file dirname $path]
      if {$parent eq "."} {
        set parent ""
      }
      set instance [file tail $path]
      set connections [lindex [dict get [module_of $parent] cells $instance] 1]
      set bits [dict get $connections $port]
      set net [resolve $parent [lindex $bits [expr {[llength $bits] - 1 - $bit}]]]
    }
    cell {
      set net [copy_cell $path {*}[lrange $driver 1 end]]
    }
  }
  dict set resolved $key $net
  return $net
}

# Module of the database that holds the cells of an instance path
# The database keeps the netlist's hierarchy, and timing finds a cell by
# its path through the module instances. A cell that sits in no module of
# its path gets no parasitics from the extracted file (STA-1648).
proc module_instance {path} {
  global block module_names
  set parent [$block getTopModule]
  set prefix ""
  foreach name [split $path "/"] {
    set prefix [expr {$prefix eq "" ? $name : "$prefix/$name"}]
    set child "NULL"
    foreach instance [$parent getChildren] {
      if {[$instance getName] eq [escaped $name]} {
        set child $instance
      }
    }
    if {$child eq "NULL"} {
      set master [odb::dbModule_create $block [string range [dict get $module_names $prefix] 1 end]]
      set child [odb::dbModInst_create $parent $master [escaped $name]]
      puts "eco: module instance $prefix added"
    }
    set parent [$child getMaster]
  }
  return $parent
}

# One cell of the cone into the database, or the database's own copy
proc copy_cell {path cell master connections output} {
  global block resolved patch_cells new_flops shared_inverters
  set db [ord::get_db]
  set name [database_name $path $cell]

  # Registers that the database has
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    set flop [$block findInst $name]
    if {$flop ne "NULL"} {
      return [[$flop findITerm QN] getNet]
    }
    set master "SDFHx${drive}_ASAP7_75t_$flavor"
  }

  # Buffers are left to repair
  if {[string match BUFx* $master]} {
    return [resolve $path [lindex [dict get $connections A] 0]]
  }

  # An inverter already on the same signal
  if {[string match INVx* $master]} {
    set input [resolve $path [lindex [dict get $connections A] 0]]
    foreach iterm [$input getITerms] {
      set load [$iterm getInst]
      if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "A"} continue
      if {![string match INVx* [[$load getMaster] getName]] || [string match spare_* [$load getName]]} continue
      incr shared_inverters
      return [[$load findITerm Y] getNet]
    }
  }

  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  if {$path ne ""} {
    [module_instance $path] addInst $inst
  }
  lappend patch_cells $inst
  set result "NULL"
  foreach pin [output_pins [$inst getMaster]] {
    set local [lindex [dict get $connections $pin] 0]
    set net [odb::dbNet_create $block [database_name $path $local]]
    if {$net eq "NULL"} {
      error "eco: net [database_name $path $local] exists"
    }
    [$inst findITerm $pin] connect $net
    dict set resolved "$path|$local" $net
    if {$pin eq $output} {
      set result $net
    }
  }
  if {[string match SDFH* $master]} {
    lappend new_flops $inst
  }
  dict for {pin bits} $connections {
    if {$pin in [output_pins [$inst getMaster]] || $pin eq "CLK"} continue
    set net [resolve $path [lindex $bits 0]]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  return $result
}

# ============================================================================
# Changed connections at the top
# ============================================================================

# A child input that reads another public net in revision B takes the copy
# of that net. Pairs of auto-named nets, such as tie cells renumbered by
# synthesis, are the same logic and stay as they are.
set moved_pins 0
dict for {instance entry} [dict get $top_b cells] {
  lassign $entry master connections
  if {![string match {*$*} $master] || ![dict exists $top_a cells $instance]} continue
  set connections_a [lindex [dict get $top_a cells $instance] 1]
  set child_module [module_of $instance]
  dict for {pin bits} $connections {
    if {[lindex [dict get $child_module ports $pin] 0] ne "input"} continue
    if {![dict exists $connections_a $pin]} {
      error "eco: new input $instance/$pin"
    }
    foreach bit_b $bits bit_a [dict get $connections_a $pin] {
      if {$bit_a eq $bit_b || (![public $bit_a] && ![public $bit_b])} continue
      set old [$block findNet [database_name "" $bit_a]]
      set new [resolve "" $bit_b]
      puts "eco: $instance/$pin reads $bit_b in place of $bit_a"
      foreach iterm [$old getITerms] {
        if {![string match "$instance/*" [[$iterm getInst] getName]] || ![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $new
        incr moved_pins
      }
      touch $old
      touch $new
    }
  }
}
puts "eco: [llength $patch_cells] cells copied, [llength $new_flops] of them flops,\
  $shared_inverters inverters shared, $moved_pins pins moved"

# ============================================================================
# Placement of the copied cells
# ============================================================================

# Each cell starts at the middle of the placed cells it connects to, over
# nets of up to 30 pins, held inside the loop column beside the spare
# gates, and the legalizer then finds it a site. Unheld, the latches went
# toward the query registers at the foot of region A, up to 60 um west of
# the loop column.
proc pin_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 30} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lassign [$cell getLocation] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
      incr count
    }
  }
  return [expr {$count ? [list [expr {round($x / $count)}] [expr {round($y / $count)}]] : {}}]
}

source flow/$level/regions.tcl
foreach {name boxes patterns} $guided_regions {
  if {$name eq "loop"} {
    lassign [lindex $boxes 0] loop_x0 loop_y0 loop_x1 loop_y1
  }
}
set loop_x0 [expr {round($loop_x0 * $dbu)}]
set loop_x1 [expr {round(($loop_x1 - 2.0) * $dbu)}]
for {set sweep 0} {$sweep < 6} {incr sweep} {
  foreach inst $patch_cells {
    set centre [pin_centre $inst]
    if {$centre ne ""} {
      lassign $centre x y
      $inst setLocation [expr {min(max($x, $loop_x0), $loop_x1)}] $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $patch_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# ============================================================================
# Spare gates
# ============================================================================

# A copied gate whose function a free spare gate of the loop column has
# takes that spare's place within 40 um, so only its wires change.
set spare_reach [expr {40 * $dbu}]
set spares_used 0
foreach inst $patch_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} continue
  regexp {^([A-Z0-9]+)x} [[$inst getMaster] getName] -> family
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance $spare_reach
  foreach spare [$block getInsts] {
    if {![string match spare_* [$spare getName]] || [string match *_tie [$spare getName]]} continue
    if {![regexp "^${family}x" [[$spare getMaster] getName]]} continue
    set tied 1
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set tied 0
      }
    }
    if {!$tied} continue
    lassign [$spare getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} continue

  # The spare and its tie net are dont_touch. The spare is released for
  # good, since repair stops on a net that feeds a dont_touch pin (RSZ-3006).
  $best setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set spare_pin [$best findITerm [[$iterm getMTerm] getName]]
    set tie_net [$spare_pin getNet]
    if {$tie_net ne "NULL"} {
      $tie_net setDoNotTouch 0
      $spare_pin disconnect
      $tie_net setDoNotTouch 1
      touch $tie_net
    }
    $iterm disconnect
    $spare_pin connect $net
  }
  puts "eco: [$inst getName] ([[$inst getMaster] getName]) on spare [$best getName]"
  set patch_cells [lsearch -all -inline -not -exact $patch_cells $inst]
  odb::dbInst_destroy $inst
  incr spares_used
}
puts "eco: $spares_used spare gates used"

# ============================================================================
# Clock and scan of the new flops
# ============================================================================

# Each new flop joins the nearest leaf net of the register tree that has
# fewer than 18 sinks, so the tree keeps its buffers.
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_regs [$net getName]]} {
    lappend leaves $net
  }
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best "NULL"
  set best_distance 1e12
  foreach net $leaves {
    if {[llength [$net getITerms]] >= 18} continue
    lassign [[leaf_driver $net] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set held [$best isDoNotTouch]
  $best setDoNotTouch 0
  [$flop findITerm CLK] connect $best
  $best setDoNotTouch $held
  touch $best
  puts "eco: [$flop getName] on [$best getName]"
}

# The new flops form one segment ahead of the nearest existing scan flop
# on the register tree, ordered by x, and take that flop's scan enable.
# The chains are grouped by clock net, so an anchor on the register tree
# keeps the new links within the new flops' own subtree.
set ordered [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $new_flops]
lassign [[lindex $ordered end] getLocation] x y
set anchor "NULL"
set best_distance 1e12
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![string match clknet_leaf_*_regs [$clock_net getName]]} continue
  lassign [$inst getLocation] inst_x inst_y
  set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
  if {$distance < $best_distance} {
    set anchor $inst
    set best_distance $distance
  }
}
if {$anchor eq "NULL"} {
  error "eco: no scan flop on the register tree to anchor the new flops"
}
set chain_in [[$anchor findITerm SI] getNet]
set scan_enable [[$anchor findITerm SE] getNet]
[$anchor findITerm SI] disconnect
touch $chain_in
touch $scan_enable
foreach flop $ordered {
  [$flop findITerm SI] connect $chain_in
  [$flop findITerm SE] connect $scan_enable
  set chain_in [[$flop findITerm QN] getNet]
  touch $chain_in
}
[$anchor findITerm SI] connect $chain_in
puts "eco: [llength $ordered] flops join the chain ahead of [$anchor getName]"

# ============================================================================
# Legalization and routing
# ============================================================================

# Only the copied cells move. Every other cell is locked for the legalizer.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $patch_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

foreach inst $patch_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      touch $net
    }
  }
}
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_revision_b_congestion.rpt
write_db $build/6_eco_placed.odb

# Detailed route in a session of its own, as the eco stage routes, then
# extraction in another. The routed and extracted database is the eco
# stage's input.
set clear_file $build/6_eco_clear.txt
close [open $clear_file w]
set route_log $build/logs/eco_revision_b_route.log
set ::env(ECO_ROUTE_INPUT)  $build/6_eco_placed.odb
set ::env(ECO_ROUTE_CLEAR)  $clear_file
set ::env(ECO_ROUTE_REPORT) $build/reports/eco_revision_b_drc.rpt
catch {exec openroad -no_init -exit -threads $::env(THREADS) flow/scripts/eco_route.tcl >& $route_log}
if {![regexp {eco route: ([0-9]+) router violations} [read_text $route_log] -> violations]} {
  error "eco: detailed route failed, see $route_log"
}
exec openroad -no_init -exit -threads $::env(THREADS) flow/scripts/extract.tcl >@ stdout 2>@ stderr
file rename -force $build/6_eco.odb $build/6_route.odb
file rename -force $build/6_eco.spef $build/6_route.spef

set summary [open $build/reports/eco_revision_b.rpt w]
puts $summary "Revision B patched into the routed $level"
puts $summary [format "%-32s %10d" "Cells added" [llength $patch_cells]]
puts $summary [format "%-32s %10d" "Flops among them" [llength $new_flops]]
puts $summary [format "%-32s %10d" "Gates on spare cells" $spares_used]
puts $summary [format "%-32s %10d" "Inverters shared" $shared_inverters]
puts $summary [format "%-32s %10d" "Child pins moved" $moved_pins]
puts $summary [format "%-32s %10d" "Nets routed again" [dict size $touched_nets]]
puts $summary [format "%-32s %10d" "Router violations" $violations]
puts $summary [format "%-32s %10d s" "Run time" [expr {[clock seconds] - $start_time}]]
close $summary
puts [read_text $build/reports/eco_revision_b.rpt]
