# ============================================================================
# attn_scorer_tb.f
# Verilator file list of the scorer testbench
# ============================================================================
--top-module attn_scorer_tb
rtl/attn_pkg.sv
rtl/common/clock_gate.sv
rtl/common/reset_sync.sv
rtl/common/sram_256x128.sv
rtl/common/sram_64x256.sv
rtl/common/sync_bit.sv
tb/macros/fakeram7_64x256.sv
tb/macros/fakeram_256x128.sv
tb/macros/ICGx1_ASAP7_75t_R.sv
rtl/scorer/scorer_block_flags.sv
rtl/scorer/scorer_bound_group.sv
rtl/scorer/scorer_bound_tree.sv
rtl/scorer/scorer_compressor.sv
rtl/scorer/scorer_compressor_tree.sv
rtl/scorer/scorer_issue.sv
rtl/scorer/scorer_lane_query.sv
rtl/scorer/scorer_query.sv
rtl/scorer/scorer_queue.sv
rtl/scorer/scorer_scan.sv
rtl/scorer/scorer_summary_buffer.sv
rtl/scorer/scorer_summary_data.sv
rtl/scorer/scorer_summary_memory.sv
rtl/scorer/scorer_summary_read.sv
rtl/scorer/scorer_threshold.sv
rtl/scorer/attn_scorer.sv
model/attn_model_pkg.sv
model/attn_scorer_model.sv
tb/attn_scorer_tb.sv
