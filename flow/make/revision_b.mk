# ============================================================================
# revision_b.mk
# Revision B sources patched into a copy under build
# ============================================================================

.PHONY: revision-b-rtl

revision_b_build = build/revision_b

# The frozen RTL stays as it is. The keep rule is applied to a copy, and the
# patch must apply without fuzz, so that a change to the frozen files stops here.
$(revision_b_build)/rtl.stamp: eco/revision_b.patch $(rtl_bermejo_attn)
	rm -rf $(revision_b_build)/rtl $@
	mkdir -p $(revision_b_build)
	cp -r rtl $(revision_b_build)/rtl
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(revision_b_build) -i $(CURDIR)/eco/revision_b.patch
	touch $@

revision-b-rtl: $(revision_b_build)/rtl.stamp
