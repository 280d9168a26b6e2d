# ============================================================================
# attn_slice.mk
# Synthesis settings of the KV slice partition
# ============================================================================

export DESIGN_NAME     = attn_slice
export DESIGN_NICKNAME = attn_slice

include $(PROJECT_DIR)/flow/synth/common.mk

export VERILOG_FILES  += $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv))

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Multipliers and adders written as operators map smallest with the stock
# adder map and ABC's area script, which still maps to the clock period.
# The slice came to 3,600 um2 of cells this way, against 4,700 without the
# adder map and 5,400 without ABC.
export ADDER_MAP_FILE  = $(PLATFORM_DIR)/yoSys/cells_adders_$(PRIMARY_VT_TAG).v
export ABC_AREA        = 1
