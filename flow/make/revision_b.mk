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
