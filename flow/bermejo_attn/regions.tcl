# ============================================================================
# regions.tcl
# Top logic regions for reports
# ============================================================================

# Name, box x0 y0 x1 y1 in um, member instance patterns
# The top's own logic is left to the placer. The band and the east region
# are reported for utilization.
set placement_regions {
  top_band    {  0.000 184.410 435.240 218.430}  {}
  east_region {341.010 218.430 435.240 284.310}  {}
  core_reset  {396.000 197.000 406.000 203.000}  {u_reset/u_core_sync/*}
}

set fenced_regions {}

# Guide regions, name, boxes x0 y0 x1 y1 in um, member name expressions
# The core reset synchronizer's output gates refill_tready and result_valid
# on the east edge and query_ready on the west edge. Placed beside
# core_rst_n on the west edge, it reached refill_tready through 175 ps of
# wire and buffers, and run 38 left that port 0.7 ps of setup at SS, where
# query_ready had 399 ps. A fence here stopped check_placement with a range
# error (run 42), so the synchronizer is guided instead.
set guided_regions {
  core_reset {{396.000 197.000 406.000 203.000}}  {{^u_reset/u_core_sync/}}
}

set feeder_patterns {}

# Vertical cuts through the band, name, x, y0 and y1 in um, for the wire count
# The worst cut is under the scorer's east end, where the summary, issue and
# write buses all cross towards the slices.
set routing_cuts {
  scorer_east_end  341.010 184.410 218.430
  slice_1_2        217.620 184.410 218.430
}
