# ============================================================================
# common.mk
# Synthesis settings shared by every level
# ============================================================================

# PROJECT_DIR is given by the project Makefile, since ORFS runs from its own folder

export PLATFORM            = asap7
export CORNER              = WC

# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is left to
# timing repair after placement, since ABC alone made 43% of a slice SLVT
# against a limit of 35%.
export ASAP7_USE_VT        = LVT RVT

# Language front end
export SYNTH_HDL_FRONTEND  = slang
export VERILOG_FILES       = $(PROJECT_DIR)/rtl/attn_pkg.sv \
                             $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))

# Keep each unit as a module of the netlist, so cells can be counted by unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ABC maps for speed at the slow corner unless a level asks for area. The
# stock adder map is left out here and taken back by the levels whose
# arithmetic is plain operators, where its FAx1 cells save area.
export ADDER_MAP_FILE      :=
export ABC_AREA            = 0
export ABC_CLOCK_PERIOD_IN_PS = 1071

export SDC_FILE            = $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_func.sdc
