# ============================================================================
# bermejo_attn.mk
# Synthesis settings of the top level
# ============================================================================

export DESIGN_NAME     = bermejo_attn
export DESIGN_NICKNAME = bermejo_attn

include $(PROJECT_DIR)/flow/synth/common.mk

# The partitions are hardened apart and stand here as black boxes
export VERILOG_FILES  += $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/scorer/*.sv)) \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv))
export SYNTH_BLACKBOXES       = attn_slice attn_scorer
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth/blackbox_parameters.tcl

# The macros' Liberty views only name them for the front end, which reads the
# partitions' sources to find their ports
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ABC's area script, which still maps to the clock period, without the
# stock adder map. The adder map saved a quarter of the slice's cell area
# but left each carry-propagate adder a ripple of FAx1 cells, which ABC
# cannot restructure: the accumulator path came to 1,548 ps at placement.
export ABC_AREA        = 1
