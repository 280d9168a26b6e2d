# ============================================================================
# equiv.mk
# Register equivalence of the softmax unit
# ============================================================================

.PHONY: softmax-equiv softmax-equiv-fault

# ============================================================================
# Softmax equivalence
# ============================================================================

# The sign-off command stops at 100 conflicts and leaves the registers behind
# the softmax multipliers undecided, so this check proves the unit alone.
softmax_netlist        = build/bermejo_attn/1_synth.v
softmax_module         = top_softmax$$bermejo_attn.u_softmax
softmax_dir            = build/equiv/softmax
softmax_fault_dir      = build/equiv/softmax_fault
softmax_fault_register = product_high[10]

# One run of the check on a netlist into a folder, with its exit status left
# in status for the recipe line that follows
define run_softmax_equiv
	status=0; \
	NETLIST=$(1) MODULE='$(softmax_module)' OUT_DIR=$(2) \
	  yosys -Q -c flow/checks/softmax_equiv.tcl > $(2)/equiv.log 2>&1 || status=$$?; \
	test -s $(2)/summary.txt || \
	  echo "softmax-equiv ERROR exit $$status without a summary, see $(2)/equiv.log" > $(2)/summary.txt; \
	cat $(2)/report.txt 2> /dev/null || true; \
	cat $(2)/summary.txt
endef

softmax-equiv:
	rm -rf $(softmax_dir)
	mkdir -p $(softmax_dir)
	$(call run_softmax_equiv,$(softmax_netlist),$(softmax_dir)); \
	test $$status = 0
	grep -q "^softmax-equiv PASS" $(softmax_dir)/summary.txt

# ============================================================================
# Softmax equivalence fault
# ============================================================================

# The XOR2 that drives one product register becomes an XNOR2 in a copy of the
# module, and the check must find exactly that register different.
softmax-equiv-fault:
	rm -rf $(softmax_fault_dir)
	mkdir -p $(softmax_fault_dir)
	awk -v module='$(softmax_module)' -v register='$(softmax_fault_register)' -f flow/checks/softmax_equiv_fault.awk \
	  $(softmax_netlist) $(softmax_netlist) $(softmax_netlist) > $(softmax_fault_dir)/netlist.v
	$(call run_softmax_equiv,$(softmax_fault_dir)/netlist.v,$(softmax_fault_dir)); \
	test $$status = 1
	grep -q "^softmax-equiv FAIL" $(softmax_fault_dir)/summary.txt
	grep -qxF "differing points: 1 $(softmax_fault_register)" $(softmax_fault_dir)/report.txt
	@echo "softmax equivalence fails on the copy with one inverted product gate, as it must"
