# ============================================================================
# repair.tcl
# Top repair settings
# ============================================================================

# Wires along the band run up to 330 um from the top's logic to the four
# slices, and routed with a single driver they reached 0.47 ns of slew.
set max_wire_length 120
