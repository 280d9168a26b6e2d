# ============================================================================
# attn_scorer.mk
# Synthesis settings of the block scorer partition
# ============================================================================

export DESIGN_NAME     = attn_scorer
export DESIGN_NICKNAME = attn_scorer

include $(PROJECT_DIR)/flow/synth/common.mk

export VERILOG_FILES  += $(sort $(wildcard $(PROJECT_DIR)/rtl/scorer/*.sv))

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The bound trees are written as carry-save compressors, which ABC's speed
# script maps smallest: 7,650 um2 of cells, against 8,200 with the stock adder
# map and 14,000 with ABC's area script.

# The bound groups and their compressors take constant high bits and give
# constant low carries. Kept as modules, they left 305 tie cells with 6,472
# loads and 152 registers of constant value. They are merged into the
# bound trees and the query unit before the hierarchy is kept.
export FLATTEN_UNITS          = scorer_bound_group scorer_compressor_tree scorer_compressor
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth/flatten_units.tcl
