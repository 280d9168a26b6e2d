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
