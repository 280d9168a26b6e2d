# ============================================================================
# regions.tcl
# Top logic regions for reports
# ============================================================================

# Name, box x0 y0 x1 y1 in um, member instance patterns
# The top's own logic is left to the placer. The band and the east region
# are reported for utilization.
set placement_regions {
  top_band    {  0.000 184.410 392.040 218.430}  {}
  east_region {271.944 218.430 392.040 272.430}  {}
}

set fenced_regions {}
