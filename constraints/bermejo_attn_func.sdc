# ============================================================================
# bermejo_attn_func.sdc
# Top-level constraints in functional mode
# ============================================================================

# Times in ps, capacitance in fF

set core_period 1071
set ring_period 10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  10  [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# core_clk links
# ----------------------------------------------------------------------------

# Query link, west edge
set_input_delay  {*}$core_outside -max 430 [get_ports {query_valid query_data[*] query_last}]
set_input_delay  {*}$core_outside -min 0   [get_ports {query_valid query_data[*] query_last}]
set_output_delay {*}$core_outside -max 430 [get_ports query_ready]
set_output_delay {*}$core_outside -min 0   [get_ports query_ready]

# Refill link, north edge
set_input_delay  {*}$core_outside -max 535 [get_ports {refill_tvalid refill_tdata[*] refill_tlast refill_tdest[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {refill_tvalid refill_tdata[*] refill_tlast refill_tdest[*]}]
set_output_delay {*}$core_outside -max 535 [get_ports refill_tready]
set_output_delay {*}$core_outside -min 0   [get_ports refill_tready]

# Result link, east edge
set_input_delay  {*}$core_outside -max 480 [get_ports result_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports result_ready]
set_output_delay {*}$core_outside -max 480 [get_ports {result_valid result_data[*] result_last}]
set_output_delay {*}$core_outside -min 0   [get_ports {result_valid result_data[*] result_last}]

# Scan chains 0 to 7 carry no data in this mode, but their paths stay
# timed. Outside the top they take 30% of the period. A chain leaves slice 3
# by 40% of the period, as the slice's own budget allows, and crosses about
# 400 um of the top to the west edge, and the top's stripes 6 and 7 begin in
# the east region, so the partitions' 60% leaves no time for those wires.
set scan_budget [expr {0.3 * $core_period}]
set_input_delay  {*}$core_outside -max $scan_budget [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_outside -min 0            [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0            [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ----------------------------------------------------------------------------
# ring_clk links
# ----------------------------------------------------------------------------

# Configuration ring and scan chain 8, west edge
set_input_delay  {*}$ring_outside -max 5000 [get_ports {ring_in ring_shift ring_update scan_in[8]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in ring_shift ring_update scan_in[8]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out scan_out[8]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out scan_out[8]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset reaches only its own synchronizer, which asserts at once and
# releases on its clock. The input delay only names the reset's clock. The
# bound of one core period replaces it and keeps the reset's wire short.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# core_rst_n into the core reset synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]

# The synchronizer's release needs no hold relation with the raw reset
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n into the ring reset synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]

# The synchronizer's release needs no hold relation with the raw reset
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Configuration crossing between ring_clk and core_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Only the handshake and the held shadow cross,
# each into a synchronizer's first stage or, for the shadow, into the pending
# register that loads after the request is synchronized (the specification,
# section 3.3). One core period bounds the skew between the shadow bits.
set ring_request        [get_cells u_config_ring/request*]
set ring_shadow         [get_cells {u_config_ring/shadow[*}]
set ring_acknowledge_in [get_cells u_config_ring/u_acknowledge_sync/stage1*]
set ring_reload_in      [get_cells u_config_ring/u_reload_sync/stage1*]
set core_request_in     [get_cells u_config_receiver/u_request_sync/stage1*]
set core_pending        [get_cells {u_config_receiver/pending[*}]
set core_acknowledge    [get_cells u_config_receiver/acknowledge*]
set core_reload         [get_cells u_config_receiver/reload*]

# Request into the core synchronizer
set_max_delay $core_period -ignore_clock_latency -from $ring_request -to $core_request_in

# The synchronizer resolves the request, so it has no hold relation
set_false_path -hold -from $ring_request -to $core_request_in

# Shadow into the pending register, stable while the request is high
set_max_delay $core_period -ignore_clock_latency -from $ring_shadow -to $core_pending

# The shadow is captured only while it is held, so it has no hold relation
set_false_path -hold -from $ring_shadow -to $core_pending

# Acknowledge into the ring synchronizer
set_max_delay $core_period -ignore_clock_latency -from $core_acknowledge -to $ring_acknowledge_in

# The synchronizer resolves the acknowledge, so it has no hold relation
set_false_path -hold -from $core_acknowledge -to $ring_acknowledge_in

# Reload request into the ring synchronizer
set_max_delay $core_period -ignore_clock_latency -from $core_reload -to $ring_reload_in

# The synchronizer resolves the reload request, so it has no hold relation
set_false_path -hold -from $core_reload -to $ring_reload_in
