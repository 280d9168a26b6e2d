# ============================================================================
# revision_b.mk
# Revision B sources patched into a copy under build
# ============================================================================

.PHONY: revision-b-rtl revision-b-bench-sources

revision_b_build = build/revision_b

# The frozen files stay as they are. Each patch is applied to a copy, and
# must apply without fuzz, so that a change to the frozen files stops here.
define revision_b_copy
	rm -rf $(revision_b_build)/$(1) $@
	mkdir -p $(revision_b_build)
	cp -r $(1) $(revision_b_build)/$(1)
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(revision_b_build) -i $(CURDIR)/$(2)
	touch $@
endef

$(revision_b_build)/rtl.stamp: eco/revision_b.patch $(rtl_bermejo_attn)
	$(call revision_b_copy,rtl,eco/revision_b.patch)

$(revision_b_build)/model.stamp: eco/model_revision_b.patch $(wildcard model/*.sv)
	$(call revision_b_copy,model,eco/model_revision_b.patch)

$(revision_b_build)/tb.stamp: eco/scorer_tb_revision_b.patch $(wildcard tb/*.sv tb/macros/*.sv)
	$(call revision_b_copy,tb,eco/scorer_tb_revision_b.patch)

revision-b-rtl: $(revision_b_build)/rtl.stamp

# Scorer bench of revision B with its model, for its own design file
revision-b-bench-sources: $(revision_b_build)/rtl.stamp $(revision_b_build)/model.stamp $(revision_b_build)/tb.stamp

# ============================================================================
# Synthesis of the revision B scorer
# ============================================================================

.PHONY: revision-b-synth

revision_b_scorer = $(revision_b_build)/attn_scorer
revision_b_orfs   = DESIGN_CONFIG=$(CURDIR)/flow/synth/attn_scorer_revision_b.mk \
                    PROJECT_DIR=$(CURDIR) \
                    WORK_HOME=$(CURDIR)/$(revision_b_scorer)/orfs \
                    NUM_CORES=4 \
                    DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Revision A's recipe on the patched copy, so that the modules the patch
# leaves alone come out of synthesis cell for cell as in the frozen netlist
$(revision_b_scorer)/1_synth.v: $(revision_b_build)/rtl.stamp flow/synth/attn_scorer_revision_b.mk \
                                flow/synth/attn_scorer.mk flow/synth/common.mk constraints/attn_scorer_func.sdc
	rm -rf $(revision_b_scorer)/orfs
	mkdir -p $(revision_b_scorer)/logs
	TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) $(revision_b_orfs) do-yosys-canonicalize do-yosys \
	  > $(revision_b_scorer)/logs/1_synth.log 2>&1 || { tail -40 $(revision_b_scorer)/logs/1_synth.log; exit 1; }
	cp $(revision_b_scorer)/orfs/results/asap7/attn_scorer/base/1_2_yosys.v $@

revision-b-synth: $(revision_b_scorer)/1_synth.v

# ============================================================================
# ECO on the routed scorer
# ============================================================================

.PHONY: revision-b-eco

# The frozen scorer as make builds it. The patch goes into a copy of its
# routed database, and the repair and finish stages of revision A follow.
revision_b_frozen = build/attn_scorer
revision_b_stage  = LEVEL=attn_scorer BUILD=$(revision_b_scorer) THREADS=$(threads_attn_scorer) \
                    openroad -exit -no_init -threads $(threads_attn_scorer)

$(revision_b_scorer)/6_route.odb: $(revision_b_scorer)/1_synth.v flow/scripts/eco_revision_b.tcl
	test -f $(revision_b_frozen)/6_final.odb || { echo "the frozen scorer comes first: make handoff LEVEL=attn_scorer"; exit 1; }
	mkdir -p $(revision_b_scorer)/logs $(revision_b_scorer)/reports
	FROZEN_ODB=$(revision_b_frozen)/6_final.odb NETLIST_A=$(revision_b_frozen)/1_synth.v \
	  NETLIST_B=$(revision_b_scorer)/1_synth.v \
	  $(revision_b_stage) flow/scripts/eco_revision_b.tcl 2>&1 | tee $(revision_b_scorer)/logs/eco_revision_b.log

$(revision_b_scorer)/6_final.odb: $(revision_b_scorer)/6_route.odb flow/scripts/eco.tcl flow/scripts/finish.tcl
	$(revision_b_stage) flow/scripts/eco.tcl 2>&1 | tee $(revision_b_scorer)/logs/eco.log
	$(revision_b_stage) flow/scripts/finish.tcl 2>&1 | tee $(revision_b_scorer)/logs/finish.log

revision-b-eco: $(revision_b_scorer)/6_final.odb
