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

# ABC's area script, which still maps to the clock period, without the
# stock adder map. The adder map saved a quarter of the slice's cell area
# but left each carry-propagate adder a ripple of FAx1 cells, which ABC
# cannot restructure: the accumulator path came to 1,548 ps at placement.
export ABC_AREA        = 1
