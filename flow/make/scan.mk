# ============================================================================
# scan.mk
# Scan shift and four-state reset simulations of final netlists
# ============================================================================

.PHONY: scan-shift scan-shift-level scan-shift-fault xcheck-netlist \
        revision-b-scan-shift revision-b-scan-shift-fault revision-b-xcheck-netlist

SCAN_BUILD  = build/scan
SCAN_MODELS = $(SCAN_BUILD)/models/cells.v
scan_macros = tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x256.sv

# Final netlists, with a partition's own netlist under the top
scan_netlists_attn_slice   = build/attn_slice/6_final.v
scan_netlists_attn_scorer  = build/attn_scorer/6_final.v
scan_netlists_bermejo_attn = build/bermejo_attn/6_final.v build/attn_scorer/6_final.v build/attn_slice/6_final.v

# Revision B's scorer alone, and under revision A's top and slices
scan_netlists_attn_scorer_revision_b  = build/revision_b/attn_scorer/6_final.v
scan_netlists_bermejo_attn_revision_b = build/bermejo_attn/6_final.v build/revision_b/attn_scorer/6_final.v \
                                        build/attn_slice/6_final.v

scan_chains_attn_slice   = 8
scan_chains_attn_scorer  = 8
scan_chains_bermejo_attn = 9
scan_chains_attn_scorer_revision_b  = 8
scan_chains_bermejo_attn_revision_b = 9

scan_bench_attn_slice   = -DSCAN_LEVEL=attn_slice
scan_bench_attn_scorer  = -DSCAN_LEVEL=attn_scorer
scan_bench_bermejo_attn = -DSCAN_TOP
scan_bench_attn_scorer_revision_b  = -DSCAN_LEVEL=attn_scorer
scan_bench_bermejo_attn_revision_b = -DSCAN_TOP

revision_b_scan_levels = attn_scorer_revision_b bermejo_attn_revision_b

# Every level, unless LEVEL is given on the command line
scan_levels = $(if $(filter command line,$(origin LEVEL)),$(LEVEL),$(LEVELS))
scan_make   = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ============================================================================
# Cell models
# ============================================================================

$(SCAN_MODELS): tb/scan/scan_models.tcl tb/macros/ICGx1_ASAP7_75t_R.sv
	mkdir -p $(@D)
	tclsh tb/scan/scan_models.tcl $(FLOW_HOME)/platforms/asap7/verilog/stdcell tb/macros/ICGx1_ASAP7_75t_R.sv $@

# ============================================================================
# Scan shift
# ============================================================================

# A failing level does not stop the others, so one run reports every level
scan-shift: $(SCAN_MODELS)
	failed=""; \
	for level in $(scan_levels); do \
	  $(scan_make) scan-shift-level SCAN_LEVEL=$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "scan shift fails at$$failed"; exit 1; fi

# One level: chains counted from the netlist, then shifted in simulation
SCAN_LEVEL   ?= attn_slice
scan_netlists = $(scan_netlists_$(SCAN_LEVEL))
scan_folder   = $(SCAN_BUILD)/$(SCAN_LEVEL)
scan_module   = $(patsubst %_revision_b,%,$(SCAN_LEVEL))

scan-shift-level: $(SCAN_MODELS)
	@for netlist in $(scan_netlists); do \
	  if [ ! -f $$netlist ]; then echo "SCAN FAIL $(SCAN_LEVEL): $$netlist is missing"; exit 1; fi; \
	done
	mkdir -p $(scan_folder)
	tclsh tb/scan/scan_chains.tcl $(scan_module) $(scan_chains_$(SCAN_LEVEL)) $(scan_folder)/chains.txt $(scan_netlists) \
	  > $(scan_folder)/chains.log || true
	iverilog -g2012 -o $(scan_folder)/sim -s scan_shift_tb $(scan_bench_$(SCAN_LEVEL)) \
	  tb/scan/scan_shift_tb.sv $(SCAN_MODELS) $(scan_macros) $(scan_netlists) > $(scan_folder)/build.log 2>&1
	/usr/bin/time -f "simulation %e s" -o $(scan_folder)/time.log \
	  vvp -n $(scan_folder)/sim +chains=$(scan_folder)/chains.txt > $(scan_folder)/shift.log
	@echo "== $(SCAN_LEVEL)"
	@cat $(scan_folder)/chains.log
	@grep -E "^(chain|SCAN)" $(scan_folder)/shift.log
	@cat $(scan_folder)/time.log
	grep -q "^SCAN CHAIN PASS: $(scan_chains_$(SCAN_LEVEL)) chains" $(scan_folder)/chains.log
	grep -q "^SCAN PASS" $(scan_folder)/shift.log

revision-b-scan-shift: $(SCAN_MODELS)
	$(scan_make) scan-shift scan_levels="$(revision_b_scan_levels)"

# The same check on a slice copy with chain 3 cut must fail at chain 3 alone
scan_fault_folder = $(SCAN_BUILD)/fault

scan-shift-fault: $(SCAN_MODELS)
	$(scan_make) scan-shift-level SCAN_LEVEL=attn_slice
	mkdir -p $(scan_fault_folder)
	tclsh tb/scan/scan_cut.tcl $(scan_netlists_attn_slice) $(SCAN_BUILD)/attn_slice/chains.txt.order 3 \
	  $(scan_fault_folder)/attn_slice_cut.v
	! $(scan_make) scan-shift-level SCAN_LEVEL=attn_slice \
	  scan_netlists=$(scan_fault_folder)/attn_slice_cut.v scan_folder=$(scan_fault_folder)
	grep -q "^SCAN CHAIN FAIL attn_slice chain 3 breaks after" $(scan_fault_folder)/chains.log
	grep -q "^chain 3 FAIL: scan_out does not repeat scan_in" $(scan_fault_folder)/shift.log
	test $$(grep -c "^chain [0-9] PASS" $(scan_fault_folder)/shift.log) -eq 7
	@echo "scan shift fails on the cut chain alone, as it must"

# Revision B's splice in scorer chain 3, cut where the chain enters the new
# flops and again at the anchor flop that follows them. Each copy must fail
# at chain 3 alone, with the break after the flop ahead of the cut.
# The cut script cuts the middle entry of an order file, so each cut gets an
# order file of three entries with its flop in the middle.
splice_chain  = 3
splice_order  = $(SCAN_BUILD)/attn_scorer_revision_b/chains.txt.order
splice_folder = $(SCAN_BUILD)/fault_revision_b

revision-b-scan-shift-fault: $(SCAN_MODELS)
	$(scan_make) scan-shift-level SCAN_LEVEL=attn_scorer_revision_b
	rm -rf $(splice_folder)
	mkdir -p $(splice_folder)
	awk '$$1 == $(splice_chain) {print $$3}' $(splice_order) > $(splice_folder)/chain.txt
	first=$$(grep -n '^u_keep/' $(splice_folder)/chain.txt | head -1 | cut -d: -f1 || true); \
	last=$$(grep -n '^u_keep/' $(splice_folder)/chain.txt | tail -1 | cut -d: -f1 || true); \
	if [ -z "$$first" ] || [ "$$first" -lt 2 ] || [ "$$last" -ge $$(wc -l < $(splice_folder)/chain.txt) ]; then \
	  echo "SCAN FAIL: no splice of new flops inside chain $(splice_chain)"; exit 1; \
	fi; \
	for cut in entry:$$first anchor:$$((last + 1)); do \
	  name=$${cut%%:*}; line=$${cut#*:}; \
	  flop=$$(sed -n "$${line}p" $(splice_folder)/chain.txt); \
	  before=$$(sed -n "$$((line - 1))p" $(splice_folder)/chain.txt); \
	  printf '%s attn_scorer %s\n' $(splice_chain) "$$before" $(splice_chain) "$$flop" $(splice_chain) "$$flop" \
	    > $(splice_folder)/$$name.order; \
	  tclsh tb/scan/scan_cut.tcl $(scan_netlists_attn_scorer_revision_b) $(splice_folder)/$$name.order $(splice_chain) \
	    $(splice_folder)/$$name.v > $(splice_folder)/$$name.cut.log || { cat $(splice_folder)/$$name.cut.log; exit 1; }; \
	  grep -qxF "scan_cut: chain $(splice_chain) cut at $$flop" $(splice_folder)/$$name.cut.log \
	    || { echo "SCAN FAIL: the $$name cut is not at $$flop"; exit 1; }; \
	  if $(scan_make) scan-shift-level SCAN_LEVEL=attn_scorer_revision_b \
	       scan_netlists=$(splice_folder)/$$name.v scan_folder=$(splice_folder)/$$name > $(splice_folder)/$$name.log 2>&1; then \
	    echo "SCAN FAULT MISSED: the $$name cut passes"; exit 1; \
	  fi; \
	  grep -qxF "SCAN CHAIN FAIL attn_scorer chain $(splice_chain) breaks after $$before" $(splice_folder)/$$name/chains.log \
	    || { echo "SCAN FAULT MISSED: the $$name cut does not break chain $(splice_chain) after $$before"; exit 1; }; \
	  grep -q "^chain $(splice_chain) FAIL: scan_out does not repeat scan_in" $(splice_folder)/$$name/shift.log \
	    || { echo "SCAN FAULT MISSED: chain $(splice_chain) shifts through the $$name cut"; exit 1; }; \
	  test $$(grep -c "^chain [0-9] PASS" $(splice_folder)/$$name/shift.log) -eq 7 \
	    || { echo "SCAN FAULT MISSED: the $$name cut changes other chains"; exit 1; }; \
	  echo "$$name cut at $$flop: chain $(splice_chain) breaks after $$before and fails alone"; \
	done
	@echo "scan shift fails on both cuts of revision B's splice, as it must"

# ============================================================================
# Four-state reset check
# ============================================================================

xcheck_netlist_folder = $(SCAN_BUILD)/xcheck
xcheck_netlists       = $(scan_netlists_bermejo_attn)

xcheck-netlist: $(SCAN_MODELS)
	@for netlist in $(xcheck_netlists); do \
	  if [ ! -f $$netlist ]; then echo "XCHECK FAIL: $$netlist is missing"; exit 1; fi; \
	done
	mkdir -p $(xcheck_netlist_folder)
	iverilog -g2012 -o $(xcheck_netlist_folder)/sim -s attn_reset_xcheck \
	  tb/attn_reset_xcheck.sv $(SCAN_MODELS) $(scan_macros) $(xcheck_netlists) \
	  > $(xcheck_netlist_folder)/build.log 2>&1
	/usr/bin/time -f "simulation %e s" -o $(xcheck_netlist_folder)/time.log \
	  vvp -n $(xcheck_netlist_folder)/sim > $(xcheck_netlist_folder)/run.log
	tail -3 $(xcheck_netlist_folder)/run.log
	cat $(xcheck_netlist_folder)/time.log
	grep -q "^XCHECK PASS" $(xcheck_netlist_folder)/run.log
	vvp -n $(xcheck_netlist_folder)/sim +skip_core_reset > $(xcheck_netlist_folder)/fault.log
	grep -q "^XCHECK FAIL" $(xcheck_netlist_folder)/fault.log
	@echo "four-state check of the netlists fails without the core reset, as it must"

# Revision B's scorer netlist under revision A's top and slices
revision-b-xcheck-netlist: $(SCAN_MODELS)
	$(scan_make) xcheck-netlist xcheck_netlists="$(scan_netlists_bermejo_attn_revision_b)" \
	  xcheck_netlist_folder=$(SCAN_BUILD)/xcheck_revision_b
