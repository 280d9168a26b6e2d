# ============================================================================
# regions.tcl
# Top logic regions for reports
# ============================================================================

# Name, box x0 y0 x1 y1 in um, member instance patterns
# The top's own logic is left to the placer. The band and the east region
# are reported for utilization.
set placement_regions {
  top_band    {  0.000 184.410 435.240 218.430}  {}
  east_region {341.010 218.430 435.240 290.790}  {}
}

set fenced_regions {}

# Vertical cuts through the band, name, x, y0 and y1 in um, for the wire count
# The worst cut is under the scorer's east end, where the summary, issue and
# write buses all cross towards the slices.
set routing_cuts {
  scorer_east_end  341.010 184.410 218.430
  slice_1_2        217.620 184.410 218.430
}
