# ============================================================================
# attn_scorer_revision_b.mk
# Synthesis settings of the revision B block scorer
# ============================================================================

# Revision A's settings on the patched copy of the scorer RTL
include $(PROJECT_DIR)/flow/synth/attn_scorer.mk

export VERILOG_FILES := $(filter-out $(PROJECT_DIR)/rtl/scorer/%,$(VERILOG_FILES)) \
                        $(sort $(wildcard $(PROJECT_DIR)/build/revision_b/rtl/scorer/*.sv))
