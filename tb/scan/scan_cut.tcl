# ============================================================================
# scan_cut.tcl
# Netlist copy with one scan chain cut
# ============================================================================

# tclsh scan_cut.tcl NETLIST ORDER CHAIN OUTPUT
# The middle flop of CHAIN takes its scan input from scan_en instead of the
# flop before it, so the chain breaks there and its tail shifts constants.
lassign $argv netlist order_file chain output

set channel [open $order_file]
set flops {}
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 3 && [lindex $line 0] == $chain} {
    lappend flops [lindex $line 2]
  }
}
close $channel
if {[llength $flops] < 3} {
  puts "scan_cut: chain $chain holds [llength $flops] flops of its own"
  exit 1
}
set flop [lindex $flops [expr {[llength $flops] / 2}]]

set channel [open $netlist]
set text [read $channel]
close $channel

# Instance names may be escaped
set start [string first " \\$flop " $text]
if {$start < 0} {
  set start [string first " $flop " $text]
}
set end [string first ";" $text $start]
set pin [string first ".SI(" $text $start]
if {$start < 0 || $pin < 0 || $pin > $end} {
  puts "scan_cut: no scan input found on $flop"
  exit 1
}
set close [string first ")" $text $pin]
set text [string replace $text $pin $close ".SI(scan_en)"]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "scan_cut: chain $chain cut at $flop"
