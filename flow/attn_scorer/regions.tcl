# ============================================================================
# regions.tcl
# Block scorer regions for placement and reports
# ============================================================================

# Name, box x0 y0 x1 y1 in um, member instance patterns
# Regions A and B hold the bound trees of the even and odd block between
# the macros that feed them. The loop column holds the threshold loop,
# queue, issue stage and block flags.
set placement_regions {
  region_a    { 33.250 0.270  92.232 53.730}  {g_lane*0*.u_bound/*}
  loop_column {125.482 0.270 146.448 53.730}  {u_threshold/* u_queue/* u_issue/* u_flags/*}
  region_b    {179.698 0.270 238.680 53.730}  {g_lane*1*.u_bound/*}
}

# The bound trees are fenced between the macros that feed them. The loop
# column, the south band and the channels take the rest.
set fenced_regions {region_a region_b}
