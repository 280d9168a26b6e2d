# ============================================================================
# blackbox_parameters.tcl
# Strips parameters from the partitions' black-box instances
# ============================================================================

# The front end copies a black box's local parameters onto its instances.
# A hardened block takes none, and the netlist readers of the back end
# reject parameters on a cell, so they are removed here.

foreach cell_type $::env(SYNTH_BLACKBOXES) {
  set text [tee -q -s result.string dump t:$cell_type]
  foreach {match parameter} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $parameter t:$cell_type
  }
}
