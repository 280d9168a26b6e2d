# ============================================================================
# regions.tcl
# Block scorer regions for placement and reports
# ============================================================================

# Name, box x0 y0 x1 y1 in um, member instance patterns
# Regions A and B hold the bound trees of the even and odd block between
# the macros that feed them. The loop column holds the threshold loop,
# queue, issue stage and block flags. The foot band under the macros holds
# the query and summary registers next to the south-edge pins.
set placement_regions {
  region_a    { 33.250  25.248 126.738 72.090}  {g_lane*0*.u_bound/*}
  loop_column {159.988  25.248 181.062 72.090}  {u_threshold/* u_queue/* u_issue/* u_flags/*}
  region_b    {214.312  25.248 307.746 72.090}  {g_lane*1*.u_bound/*}
  foot_band   {  0.000   0.270 341.010 25.248}  {u_query/* u_read/* u_buffer/*}
}

# Fence boxes, x0 y0 x1 y1 in um
# The bound trees are fenced between the macros that feed them and reach
# halfway down the foot band for their overflow. The lower half of the foot
# band stays open for the port registers and repair buffers.
set fenced_regions {
  region_a    { 33.250  12.960 126.738 72.090}
  region_b    {214.312  12.960 307.746 72.090}
}
