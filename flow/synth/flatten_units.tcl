# ============================================================================
# flatten_units.tcl
# Dissolves the listed units into their parents
# ============================================================================

# A unit kept as a module takes its inputs as free signals, so a constant
# that reaches one stays a tie cell and the logic behind it is kept. The
# units in FLATTEN_UNITS hold no register or name that the flow matches,
# and are merged into their parents here, before synthesis keeps the rest
# of the hierarchy.

set flatten_units {}
foreach unit $::env(FLATTEN_UNITS) {
  lappend flatten_units "$unit\$*"
}

select -set unmarked A:keep_hierarchy %n
setattr -mod -set keep_hierarchy 1 @unmarked
setattr -mod -unset keep_hierarchy {*}$flatten_units
flatten
setattr -mod -unset keep_hierarchy @unmarked
