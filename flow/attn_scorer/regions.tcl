# ============================================================================
# regions.tcl
# Block scorer regions for placement and reports
# ============================================================================

# Name, box x0 y0 x1 y1 in um, member instance patterns
# Regions A and B hold the bound trees of the even and odd block between
# the macros that feed them. The loop column holds the threshold loop,
# queue, issue stage, scan control and block flags. The foot band under the
# macros holds the query and summary registers next to the south-edge pins.
set placement_regions {
  region_a    { 33.250  18.768 126.738 65.610}  {g_lane*0*.u_bound/*}
  loop_column {159.988  18.768 181.062 65.610}  {u_threshold/* u_queue/* u_issue/* u_scan/* u_flags/*}
  region_b    {214.312  18.768 307.746 65.610}  {g_lane*1*.u_bound/*}
  foot_band   {  0.000   0.270 341.010 18.768}  {u_query/* u_buffer/*}
}

# The bound trees are not fenced. Fenced, the legalizer could not move the
# summary read registers and repair buffers out of regions A and B
# (DPL-0036), nor place every tree cell once those joined the fences
# (DPL-0017).
set fenced_regions {}

# Guide regions, name, boxes x0 y0 x1 y1 in um, member name expressions
# Each lane's tree, with its own query copy, is guided to its region and the
# foot band below it, together with the read register bits that feed only
# that lane and the summary data copy of the macros on that region's sides. The loop logic is guided
# to the loop column and the foot band below it. Unguided, a third of each
# tree sat in its region and the loop logic in the foot band, and global
# routing overflowed by 52,342 over the inner macros.
set guided_regions {
  lane_even {{ 33.250   0.270 126.738 65.610}}  {{^g_lane\W+0\W+\.u_bound/} {^u_buffer/u_data_even/}}
  loop      {{159.988   0.270 181.062 65.610}}  {{^u_(threshold|queue|issue|scan|flags)/}}
  lane_odd  {{214.312   0.270 307.746 65.610}}  {{^g_lane\W+1\W+\.u_bound/} {^u_buffer/u_data_odd/}}
}
set feeder_patterns {{^u_read/} {^u_query/}}

# Vertical cuts over the inner macros, name, x, y0 and y1 in um, for the wire count
# With one query and one summary data register for both lanes, every query
# bit and every summary bit crossed both cuts. Each lane and each macro
# parity now has its own copy, so only the beats cross.
set routing_cuts {
  cmin_even_middle 143.400 0.270 65.610
  cmax_odd_middle  197.700 0.270 65.610
}

# Target density five points above the utilization
# With ten points the lanes packed tighter at the inner macros' pin edges,
# and global routing overflowed by 33,365 against 31,850 with five.
set density_margin 0.05

# Spare gate clusters, x and y in um, at the loop column's west and east edges
# The threshold loop is the logic most likely to need a late change.
set spare_clusters {
  {161.0 23.5} {176.0 23.5} {161.0 43.5} {176.0 43.5} {161.0 61.5} {176.0 61.5}
}
