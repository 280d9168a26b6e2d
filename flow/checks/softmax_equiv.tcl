# ============================================================================
# softmax_equiv.tcl
# Register equivalence of the softmax unit, RTL to netlist
# ============================================================================

# Run as: yosys -Q -c flow/checks/softmax_equiv.tcl, with NETLIST, MODULE and
# OUT_DIR set or left at the synthesized top.

yosys -import

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/bermejo_attn/1_synth.v"}]
set module  [expr {[info exists ::env(MODULE)] ? $::env(MODULE) : {top_softmax$bermejo_attn.u_softmax}}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/equiv/softmax"}]
file mkdir $out_dir
file delete -force $out_dir/summary.txt $out_dir/report.txt

proc stop {text} {
  global out_dir
  set summary [open $out_dir/summary.txt w]
  puts $summary "softmax-equiv ERROR $text"
  close $summary
  puts "SOFTMAX EQUIV ERROR: $text"
  exit 2
}

# Objects of a selection as module/name
proc names {args} {
  global out_dir
  tee -q -o $out_dir/names.txt select -list {*}$args
  set file [open $out_dir/names.txt]
  set result [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not $result {}]
}

# Names without the module
proc bare {entries} {
  return [lmap entry $entries {regsub {^[^/]*/} $entry {}}]
}

# Selection pattern that matches one name only
proc exact {name} {
  return [string map {* \\* ? \\? [ \\[ ] \\]} $name]
}

# Register name of a cut port, or empty for a primary port
proc register_of {port} {
  if {[regexp {^(.*)\.[qd](\[[0-9]+\])?$} $port -> base index]} {
    return $base$index
  }
  return ""
}

proc port_of {register side} {
  if {[regexp {^(.*)(\[[0-9]+\])$} $register -> base index]} {
    return $base.$side$index
  }
  return $register.$side
}

set report_lines {}
proc report {line} {
  global report_lines
  set line [string trimright $line]
  lappend report_lines $line
  puts $line
}

proc write_report {} {
  global out_dir report_lines
  set file [open $out_dir/report.txt w]
  puts $file [join $report_lines "\n"]
  close $file
}

if {![file readable $netlist]} {
  stop "netlist $netlist does not exist, run make synth LEVEL=bermejo_attn first"
}

# ============================================================================
# RTL
# ============================================================================

if {[catch {read_slang -D SYNTHESIS rtl/attn_pkg.sv rtl/top/top_softmax.sv --top top_softmax}]} {
  stop "rtl/top/top_softmax.sv does not elaborate, see the log"
}
hierarchy -check -top top_softmax
yosys proc
flatten

# The flops are cut right after elaboration, while each one still drives its
# own variable. Later clean-up can name a bit after an alias, such as fraction
# for level[7:0].
expose -evert-dff {t:$dff}
delete -output o:*.c
opt_clean
set left [bare [names {t:$*dff*} {t:$*dlatch*} {t:$*sr*} %u %u]]
if {[llength $left]} {
  stop "RTL flops that cannot be cut: $left"
}

techmap
opt
splitnets -ports
yosys rename -hide w:* i:* o:* %u %d
yosys rename top_softmax gold
design -stash rtl

# ============================================================================
# Netlist
# ============================================================================

set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty -ignore_miss_func {*}[glob $liberty_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib*]
  foreach group {AO OA SIMPLE INVBUF} {
    read_liberty {*}[glob $liberty_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

if {[catch {read_verilog $netlist}]} {
  stop "$netlist does not parse, see the log"
}
if {[catch {hierarchy -check -top $module}]} {
  stop "module $module is missing from $netlist or uses a cell without a function"
}
yosys rename $module gate

# Flop state in the register's polarity
# An ASAP7 flop holds IQN with next_state "!D", so each used flop cell is
# inverted to hold the register's own value, and that state is named.
setattr -set init 1'1 w:IQN
zinit
setattr -unset init w:*
opt_clean
foreach entry [names {t:$_DFF_P_} {%co:+[Q]} w:* %i] {
  lassign [split $entry /] cell_type wire
  yosys cd $cell_type
  yosys rename $wire state
  yosys cd ..
}

flatten -noscopeinfo gate
opt_clean
set left [bare [names {t:$_*DFF*} {t:$_*DLATCH*} {t:$_SR_*} %u %u {t:$_DFF_P_} %d]]
if {[llength $left]} {
  stop "netlist flops other than a plain rising-edge flop: $left"
}

expose -evert-dff {t:$_DFF_P_}
delete -output o:*.c
opt_clean
set left [bare [names {t:$_DFF_P_}]]
if {[llength $left]} {
  stop "netlist flops that cannot be cut: $left"
}

# Netlist flop names to RTL register names
# A flop named product_high[10]$_DFF_P_ becomes ports product_high.q[10] and
# product_high.d[10], as the RTL's cut ports are after splitting.
yosys cd gate
foreach wire [bare [names w:*.state.q w:*.state.d %u]] {
  if {[regexp {^(.*?)(\[[0-9]+\])?\$_[A-Z0-9_]+_\.state\.([qd])$} $wire -> base index side]} {
    if {[catch {yosys rename $wire $base.$side$index}]} {
      stop "two netlist flops for register $base$index"
    }
  }
}
yosys cd ..
splitnets -ports
yosys rename -hide w:* i:* o:* %u %d
design -copy-from rtl gold

# ============================================================================
# Register pairs
# ============================================================================

foreach design_name {gold gate} {
  set inputs($design_name)    [bare [names $design_name/i:*]]
  set outputs($design_name)   [bare [names $design_name/o:*]]
  set registers($design_name) {}
  set primary($design_name)   {}
  foreach port [concat $inputs($design_name) $outputs($design_name)] {
    set register [register_of $port]
    if {$register eq ""} {
      lappend primary($design_name) $port
    } elseif {[lsearch -exact $registers($design_name) $register] < 0} {
      lappend registers($design_name) $register
    }
  }
}

set primary_only {}
foreach port [lsort -unique [concat $primary(gold) $primary(gate)]] {
  if {$port ni $primary(gold) || $port ni $primary(gate)} {
    lappend primary_only $port
  }
}
set gate_only [lsort -dictionary [lmap register $registers(gate) {if {$register in $registers(gold)} continue; set register}]]
set gold_only [lsort -dictionary [lmap register $registers(gold) {if {$register in $registers(gate)} continue; set register}]]

# RTL registers without a partner
# Synthesis drops a register whose value reaches nothing and one whose next
# state is a constant. Such a register is removed here as well, and every
# other RTL register without a partner fails the check.
yosys cd gold
set constant {}
foreach register $gold_only {
  foreach value {0 1} {
    tee -q -o $out_dir/constant.txt sat -prove [port_of $register d] $value
    set file [open $out_dir/constant.txt]
    set proved [regexp {no model found: SUCCESS!} [read $file]]
    close $file
    if {$proved} {
      dict set constant $register $value
      break
    }
  }
}
foreach register $gold_only {
  delete -output [exact [port_of $register d]]
}
opt_clean
set support [bare [names o:* %ci* i:* %i]]
set unused {}
set unmatched {}
foreach register $gold_only {
  set state [port_of $register q]
  if {[dict exists $constant $register]} {
    delete -input [exact $state]
    connect -set $state 1'[dict get $constant $register]
  } elseif {$state ni $support} {
    delete -input [exact $state]
    lappend unused $register
  } else {
    lappend unmatched $register
  }
}
yosys cd ..
opt_clean

set compared [lmap register $registers(gold) {if {$register ni $registers(gate)} continue; set register}]
report "netlist: $netlist"
report "module: $module"
report "RTL registers: [llength $registers(gold)]"
report "netlist registers: [llength $registers(gate)]"
report "RTL registers that drive nothing, removed: [llength $unused] [join $unused]"
report "RTL registers with a constant next state, tied: [dict size $constant] [join [lmap {register value} $constant {set text "$register=$value"}]]"
report "RTL registers without a partner: [llength $unmatched] [join $unmatched]"
report "netlist registers without a partner: [llength $gate_only] [join $gate_only]"
report "primary ports on one side only: [llength $primary_only] [join $primary_only]"

# Without a full pairing the proof is not run
if {[llength $unmatched] || [llength $gate_only] || [llength $primary_only]} {
  report "registers compared: 0"
  report "registers proved: 0"
  write_report
  set summary [open $out_dir/summary.txt w]
  puts $summary "softmax-equiv FAIL [expr {[llength $unmatched] + [llength $gate_only]}] registers and [llength $primary_only] ports without a partner, 0 registers proved"
  close $summary
  exit 1
}

# ============================================================================
# Proof
# ============================================================================

# Every next state and primary output is proved by SAT on its whole cone down
# to the primary inputs and register states, with no conflict limit, so each
# point ends either proved or with a counterexample.
equiv_make gold gate equiv
hierarchy -top equiv
tee -o $out_dir/simple.txt equiv_simple
tee -o $out_dir/status.txt equiv_status

# Points that SAT refuted, from the proof log
set tried 0
set refuted {}
set file [open $out_dir/simple.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {Trying to prove \$equiv for \\(\S+):} $line -> point]} {
    incr tried
  }
  if {[regexp {failed\.} $line]} {
    lappend refuted $point
  }
}
close $file

# Points left unproven, from the status
set file [open $out_dir/status.txt]
set text [read $file]
close $file
if {![regexp {Of those cells ([0-9]+) are proven and ([0-9]+) are unproven} $text -> proven_count unproven_count]} {
  stop "no equivalence status, see the log"
}
set unproven [lmap {match point} [regexp -all -inline -line {Unproven \$equiv \S+: \\(\S+)_gold } $text] {set point}]

set outputs_compared [llength [lmap port $outputs(gold) {if {[register_of $port] ne ""} continue; set port}]]
set differing {}
set undecided {}
foreach point $unproven {
  set name [expr {[register_of $point] eq "" ? $point : [register_of $point]}]
  if {$point in $refuted} {
    lappend differing $name
  } else {
    lappend undecided $name
  }
}
set registers_failed [llength [lmap point $unproven {if {[register_of $point] eq ""} continue; set point}]]
set registers_proved [expr {[llength $compared] - $registers_failed}]
set outputs_proved   [expr {$outputs_compared - ([llength $unproven] - $registers_failed)}]

report "registers compared: [llength $compared]"
report "registers proved: $registers_proved"
report "output bits compared: $outputs_compared"
report "output bits proved: $outputs_proved"
report "differing points: [llength $differing] [join [lsort -dictionary $differing]]"
report "undecided points: [llength $undecided] [join [lsort -dictionary $undecided]]"
write_report

# Every point must have been tried once and proved
set points [expr {[llength $compared] + $outputs_compared}]
set passed [expr {$tried == $points && $proven_count == $points && $unproven_count == 0}]
set summary [open $out_dir/summary.txt w]
puts $summary "softmax-equiv [expr {$passed ? "PASS" : "FAIL"}] $registers_proved of [llength $compared] registers and $outputs_proved of $outputs_compared output bits proved"
close $summary
exit [expr {$passed ? 0 : 1}]
