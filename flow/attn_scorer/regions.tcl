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
  foot_band   {  0.000   0.270 341.010 25.248}  {u_query/* u_buffer/*}
}

# The bound trees are not fenced. The global placer spreads the other cells
# over the fences too, and with regions A and B fenced the legalizer could
# not move the summary read registers and repair buffers out of them
# (DPL-0036), nor place every tree cell once those joined the fences
# (DPL-0017). The trees are left to the timing-driven placer and reported
# by region.
set fenced_regions {}
