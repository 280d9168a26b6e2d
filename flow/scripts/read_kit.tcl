# ============================================================================
# read_kit.tcl
# ASAP7 views of cells and macros for every stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Synthesis maps to all three flavours, and the first gives flops and clock buffers
set vt_flavours {LVT RVT SLVT}
set macro_masters {fakeram_256x128 fakeram7_64x256}

proc read_kit_lef {} {
  global platform_dir vt_flavours macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    set tag [string map {VT ""} $vt]
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Cell libraries of one corner, SS, FF or TT, in the releases that the platform uses
set cell_libraries {
  AO     211120.lib.gz
  INVBUF 220122.lib.gz
  OA     211120.lib.gz
  SIMPLE 211120.lib.gz
  SEQ    220123.lib
}

proc read_kit_liberty {corner} {
  global platform_dir vt_flavours macro_masters cell_libraries
  source $platform_dir/liberty_suppressions.tcl
  set lib_dir $platform_dir/lib/NLDM
  foreach vt $vt_flavours {
    dict for {group release} $cell_libraries {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }

  # The macros ship a typical view only, which the SDC derates
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

# Hardened partitions of a level, as abstracts from their own build folders
set hardened_blocks [dict create bermejo_attn {attn_slice attn_scorer}]

# Timing views are named by corner as the sign-off configuration reads them
set view_corner_names {SS slow FF fast TT typical}

proc hardened_view {partition suffix} {
  return [file dirname $::env(BUILD)]/$partition/views/$partition$suffix
}

proc read_hardened_lef {level} {
  global hardened_blocks
  if {![dict exists $hardened_blocks $level]} {
    return
  }
  foreach partition [dict get $hardened_blocks $level] {
    read_lef [hardened_view $partition .lef]
  }
}

proc read_hardened_liberty {level corner} {
  global hardened_blocks view_corner_names
  if {![dict exists $hardened_blocks $level]} {
    return
  }
  foreach partition [dict get $hardened_blocks $level] {
    read_liberty [hardened_view $partition _[dict get $view_corner_names $corner].lib]
  }
}

# Transition budget on a view's data input pins
# write_timing_model puts no slew limit on input pins, so the top would drive
# them at any slew. The budget goes on every input pin but the clock.
proc limit_input_transition {lib_file budget} {
  set in [open $lib_file]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $lib_file w]
  set pin ""
  foreach line $lines {
    regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
    puts $out $line
    if {$pin ne "" && $pin ne "core_clk" && [regexp {^(\s*)direction : input;} $line -> indent]} {
      puts $out [format "%smax_transition : %.1f;" $indent $budget]
      set pin ""
    }
  }
  close $out
}

# Data inputs' hold arcs raised to a floor
# Every number of a hold_rising arc on a pin other than the clock and the
# scan ports is raised to the floor. Returns the count of pins raised.
proc raise_input_hold {lib_file floor} {
  set in [open $lib_file]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $lib_file w]
  set pin ""
  set hold 0
  set raised {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set hold 0
    }
    if {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
      set hold [expr {$type eq "hold_rising" && ![regexp {^(core_clk|scan_)} $pin]}]
    }
    if {$hold && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head value tail]} {
      if {![string is double -strict $value]} {
        error "raise_input_hold: hold arc of $pin is not a scalar: $line"
      }
      if {$value < $floor} {
        set line [format "%s%.5f%s" $head $floor $tail]
        if {$pin ni $raised} {
          lappend raised $pin
        }
      }
    }
    puts $out $line
  }
  close $out
  return [llength $raised]
}

# Slew and capacitance repair with a margin
# Placement and global-route estimates came out shorter than the routed
# wires. Nets along the top's band were within the slew limit on the
# estimate and reached 0.47 ns routed. A level may cap the wire length too.
proc repair_electrical {margin} {
  global max_wire_length
  set args [list -slew_margin $margin -cap_margin $margin]
  if {[info exists max_wire_length]} {
    lappend args -max_wire_length $max_wire_length
  }
  repair_design {*}$args
}

if {[info exists ::env(LEVEL)] && [file exists flow/$::env(LEVEL)/repair.tcl]} {
  source flow/$::env(LEVEL)/repair.tcl
}
