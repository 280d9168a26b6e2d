# ============================================================================
# timing.mk
# Flat timing and final layout checks
# ============================================================================

.PHONY: flat-timing flat-timing-fault check-final revision-b-check-final revision-b-check-final-fault corner-figures corner-figures-fault

STA ?= sta

# ============================================================================
# Flat timing
# ============================================================================

# The top with its five partition instances, or one partition alone
FLAT_LEVEL  ?= bermejo_attn
FLAT_JOBS   ?= 3
LAYOUT_ROOT ?= build

# FLAT_TAG names the run of another revision's layouts
FLAT_TAG    ?=

flat_dir      = build/timing/$(FLAT_LEVEL)$(FLAT_TAG)
flat_sessions = $(foreach mode,func shift,$(foreach corner,SS FF TT,$(mode)_$(corner)))
flat_report   = build/reports/flat_timing$(if $(filter-out bermejo_attn,$(FLAT_LEVEL)),_$(FLAT_LEVEL))$(FLAT_TAG).rpt

# One session of a mode and corner, named MODE_CORNER
flat-session-%:
	mkdir -p $(flat_dir)/$*
	LEVEL=$(FLAT_LEVEL) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  LAYOUT_ROOT=$(LAYOUT_ROOT) REPORT_DIR=$(flat_dir)/$* \
	  $(STA) -no_init -exit flow/checks/flat_timing.tcl > $(flat_dir)/$*/session.log 2>&1

# Six sessions, FLAT_JOBS at a time
# A session of the top holds several GB, so the sessions are not all started together.
flat-timing:
	rm -rf $(flat_dir)
	mkdir -p $(dir $(flat_report))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j$(FLAT_JOBS) $(addprefix flat-session-,$(flat_sessions)) || true
	{ echo "Flat timing of $(FLAT_LEVEL), worst and total negative slack in ps"; \
	  echo "Setup is judged at SS, and hold at SS and FF. TT is reported only."; \
	  echo; \
	  for session in $(flat_sessions); do \
	    cat $(flat_dir)/$$session/summary.txt 2>/dev/null || \
	      echo "$(FLAT_LEVEL) $$session ERROR no summary, see $(flat_dir)/$$session/session.log"; \
	  done; } > $(flat_report)
	cat $(flat_report)
	! grep -qE " (FAIL|ERROR) " $(flat_report)

# ============================================================================
# Flat timing faults
# ============================================================================

# A core period 300 ps short must fail setup at SS, a partition's SPEF cut
# after its first net must stop the run before any timing, and a minimum
# delay budget of 60 ps must fail the partition input arrivals at FF.
fault_dir      = build/timing/fault
fault_levels   = $(FLAT_LEVEL) $(if $(filter bermejo_attn,$(FLAT_LEVEL)),$(PARTITIONS))
fault_spef     = $(lastword $(fault_levels))
fault_instance = $(if $(filter bermejo_attn,$(FLAT_LEVEL)),u_scorer,$(FLAT_LEVEL))
partition_inputs = $(filter bermejo_attn,$(FLAT_LEVEL))

flat-timing-fault:
	rm -rf $(fault_dir)
	mkdir -p $(fault_dir)/short_period $(fault_dir)/no_parasitics $(fault_dir)/input_budget
	awk '$$1 == "set" && $$2 == "core_period" { $$3 -= 300 } { print }' \
	  constraints/$(FLAT_LEVEL)_func.sdc > $(fault_dir)/short_period.sdc
	! cmp -s constraints/$(FLAT_LEVEL)_func.sdc $(fault_dir)/short_period.sdc
	for level in $(fault_levels); do \
	  mkdir -p $(fault_dir)/layout/$$level; \
	  ln -s $(abspath $(LAYOUT_ROOT))/$$level/6_final.v $(fault_dir)/layout/$$level/6_final.v; \
	  ln -s $(abspath $(LAYOUT_ROOT))/$$level/6_final.spef $(fault_dir)/layout/$$level/6_final.spef; \
	done
	rm $(fault_dir)/layout/$(fault_spef)/6_final.spef
	awk '{ print } /^\*END/ { exit }' $(LAYOUT_ROOT)/$(fault_spef)/6_final.spef > $(fault_dir)/layout/$(fault_spef)/6_final.spef
	( LEVEL=$(FLAT_LEVEL) MODE=func CORNER=SS SDC_FILE=$(fault_dir)/short_period.sdc \
	    LAYOUT_ROOT=$(LAYOUT_ROOT) REPORT_DIR=$(fault_dir)/short_period \
	    $(STA) -no_init -exit flow/checks/flat_timing.tcl > $(fault_dir)/short_period/session.log 2>&1 \
	    && echo 0 > $(fault_dir)/short_period/status || echo $$? > $(fault_dir)/short_period/status ) & \
	( LEVEL=$(FLAT_LEVEL) MODE=func CORNER=SS \
	    LAYOUT_ROOT=$(fault_dir)/layout REPORT_DIR=$(fault_dir)/no_parasitics \
	    $(STA) -no_init -exit flow/checks/flat_timing.tcl > $(fault_dir)/no_parasitics/session.log 2>&1 \
	    && echo 0 > $(fault_dir)/no_parasitics/status || echo $$? > $(fault_dir)/no_parasitics/status ) & \
	$(if $(partition_inputs),( LEVEL=$(FLAT_LEVEL) MODE=func CORNER=FF INPUT_BUDGET=60 \
	    LAYOUT_ROOT=$(LAYOUT_ROOT) REPORT_DIR=$(fault_dir)/input_budget \
	    $(STA) -no_init -exit flow/checks/flat_timing.tcl > $(fault_dir)/input_budget/session.log 2>&1 \
	    && echo 0 > $(fault_dir)/input_budget/status || echo $$? > $(fault_dir)/input_budget/status ) &) \
	wait
	cat $(fault_dir)/short_period/summary.txt $(fault_dir)/no_parasitics/summary.txt \
	  $(if $(partition_inputs),$(fault_dir)/input_budget/summary.txt)
	test "$$(cat $(fault_dir)/short_period/status)" = 1
	grep -q " FAIL " $(fault_dir)/short_period/summary.txt
	test "$$(cat $(fault_dir)/no_parasitics/status)" = 2
	grep -q "drivers without parasitics:.* $(fault_instance) [0-9]" $(fault_dir)/no_parasitics/summary.txt
	$(if $(partition_inputs),test "$$(cat $(fault_dir)/input_budget/status)" = 1)
	$(if $(partition_inputs),grep -qE " [1-9][0-9]* under the 60.0 ps budget.* FAIL$$" $(fault_dir)/input_budget/summary.txt)
	@echo "flat timing fails on the short period, the missing parasitics$(if $(partition_inputs), and the 60 ps input budget), as it must"

# ============================================================================
# Final layout checks
# ============================================================================

FINAL_LEVELS ?= $(LEVELS)
FINAL_ROOT   ?= build

# Each level's final database against the floorplan, scan and SLVT targets
# Every level is checked, and a missing database counts as a miss.
check-final:
	mkdir -p build/reports
	status=0; \
	for level in $(FINAL_LEVELS); do \
	  echo "$$level"; \
	  if [ ! -f $(FINAL_ROOT)/$$level/6_final.odb ]; then \
	    echo "MISS $(FINAL_ROOT)/$$level/6_final.odb does not exist"; \
	    status=1; \
	    continue; \
	  fi; \
	  LEVEL=$$level BUILD=$(FINAL_ROOT)/$$level ODB=$(FINAL_ROOT)/$$level/6_final.odb \
	    openroad -exit -no_init flow/checks/placed_checks.tcl > build/reports/final_checks_$$level$(FLAT_TAG).log 2>&1 || status=1; \
	  grep -E "^(MISS|PLACED|utilization|SLVT|chain|scan)" build/reports/final_checks_$$level$(FLAT_TAG).log || true; \
	done; \
	exit $$status

# The revision B scorer's final database. Its top is revision A's layout.
revision-b-check-final:
	$(MAKE) check-final FINAL_LEVELS=attn_scorer FINAL_ROOT=build/revision_b FLAT_TAG=_revision_b

# The faults of check-faults on a copy of that database, with the scan
# input of one of revision B's new flops cut
revision_b_fault_dir = build/revision_b/attn_scorer/faults

revision-b-check-final-fault:
	$(MAKE) --no-print-directory layout-faults LEVEL=attn_scorer FAULT_ODB=build/revision_b/attn_scorer/6_final.odb \
	  FAULT_DIR=$(revision_b_fault_dir) SCAN_CUT='u_keep/*'
	grep -q "MISS scan flop u_keep/.* has no scan input" $(revision_b_fault_dir)/bad_checks.log

# ============================================================================
# Clock and partition input figures by corner
# ============================================================================

corner_dir = build/timing/corners

# Each level at SS, FF and TT, one corner a session
# Clock slew and register arrivals are reported at every level. At the top
# every partition input is held to the budget its view carries.
corner-figures:
	rm -rf $(corner_dir)
	mkdir -p $(corner_dir) build/reports
	for level in $(LEVELS); do \
	  for corner in SS FF TT; do \
	    LEVEL=$$level CORNER=$$corner LAYOUT_ROOT=$(LAYOUT_ROOT) REPORT_FILE=$(corner_dir)/$${level}_$$corner.rpt \
	      openroad -exit -no_init flow/checks/corner_figures.tcl > $(corner_dir)/$${level}_$$corner.log 2>&1; \
	    cat $(corner_dir)/$${level}_$$corner.rpt 2>/dev/null || echo "$$level $$corner ERROR no report"; \
	  done; \
	done | tee build/reports/corner_figures.rpt
	test "$$(grep -c '^Verdict PASS' build/reports/corner_figures.rpt)" = $(words $(LEVELS) $(LEVELS) $(LEVELS))

# Views whose budget is 1 ps must put every partition input over it
corner-figures-fault:
	rm -rf $(corner_dir)_fault
	mkdir -p $(corner_dir)_fault/bermejo_attn
	for partition in $(PARTITIONS); do \
	  mkdir -p $(corner_dir)_fault/$$partition/views; \
	  sed 's/max_transition : [0-9.]*;/max_transition : 1.0;/' $(LAYOUT_ROOT)/$$partition/views/$${partition}_slow.lib \
	    > $(corner_dir)_fault/$$partition/views/$${partition}_slow.lib; \
	done
	ln -s $(abspath $(LAYOUT_ROOT))/bermejo_attn/6_final.odb $(abspath $(LAYOUT_ROOT))/bermejo_attn/6_final.spef $(corner_dir)_fault/bermejo_attn/
	! LEVEL=bermejo_attn CORNER=SS LAYOUT_ROOT=$(corner_dir)_fault REPORT_FILE=$(corner_dir)_fault/report.rpt \
	  openroad -exit -no_init flow/checks/corner_figures.tcl > $(corner_dir)_fault/session.log 2>&1
	cat $(corner_dir)_fault/report.rpt
	grep -q "^Verdict FAIL" $(corner_dir)_fault/report.rpt
	@echo "corner figures fail where the partition inputs exceed their budget, as they must"

# ============================================================================
# Gap between the partitions' views and flat timing
# ============================================================================

.PHONY: view-gap

# Hold at FF through every partition output, on the views and flat. The
# report lists the gap for each pin whose worst path ends at the same
# register in both sessions. It is a measurement for the top's early
# derate on the partitions, and judges nothing.
gap_dir = build/timing/view_gap

view-gap:
	rm -rf $(gap_dir)
	mkdir -p $(gap_dir) $(dir $(flat_report))
	SESSION=view CORNER=FF OUT_FILE=$(gap_dir)/view_FF.txt LAYOUT_ROOT=$(LAYOUT_ROOT) \
	  $(STA) -no_init -exit flow/checks/view_gap.tcl > $(gap_dir)/view_FF.log 2>&1
	SESSION=flat CORNER=FF OUT_FILE=$(gap_dir)/flat_FF.txt LAYOUT_ROOT=$(LAYOUT_ROOT) REPORT_DIR=$(gap_dir)/flat_FF \
	  $(STA) -no_init -exit flow/checks/view_gap.tcl > $(gap_dir)/flat_FF.log 2>&1
	awk 'FNR == NR { end[$$1] = $$2; view[$$1] = $$3; next } \
	     ($$1 in end) && end[$$1] == $$2 { gap = view[$$1] - $$3; n++; sum += gap; \
	       if (n == 1 || gap < low) low = gap; if (n == 1 || gap > high) high = gap; \
	       printf "%-28s %-44s view %7.1f flat %7.1f gap %5.1f ps\n", $$1, $$2, view[$$1], $$3, gap } \
	     END { printf "\n%d pins, gap %.1f to %.1f ps, mean %.1f ps\n", n, low, high, sum / n }' \
	  $(gap_dir)/view_FF.txt $(gap_dir)/flat_FF.txt > build/reports/view_gap.rpt
	tail -1 build/reports/view_gap.rpt

# ============================================================================
# A level's views against its layout
# ============================================================================

.PHONY: view-match view-match-fault top-view-match top-view-match-fault

# Every data port's slack on the level's Liberty view and on its routed
# layout, at SS, FF and TT, after its LEF's pins and size. The views are
# those of the finish stage, or of the views stage at the top, so the
# target fails until the level's hand-off has been built.
view_dir    = build/timing/view_match_$(LEVEL)$(FLAT_TAG)
view_report = build/reports/view_match_$(LEVEL)$(FLAT_TAG).rpt
view_files  = $(LAYOUT_ROOT)/$(LEVEL)/views
view_env    = LEVEL=$(LEVEL) VIEW_DIR=$(view_files) LAYOUT_ROOT=$(LAYOUT_ROOT)

view-match:
	rm -rf $(view_dir)
	mkdir -p $(view_dir) $(dir $(view_report))
	status=0; \
	{ $(view_env) LEF_FILE=$(view_files)/$(LEVEL).lef \
	    openroad -exit -no_init flow/checks/lef_match.tcl > $(view_dir)/lef.log 2>&1 || status=1; \
	  grep "^LEF MATCH\|^SIZE\|^MISSING\|^TYPE\|^SHAPE\|^EXTRA" $(view_dir)/lef.log \
	    || { echo "LEF MATCH FAIL: $(LEVEL), no verdict"; status=1; }; \
	  echo; \
	for corner in SS FF TT; do \
	  for derate in 0 1; do \
	    DERATE=$$derate SESSION=layout CORNER=$$corner $(view_env) \
	      OUT_FILE=$(view_dir)/$${corner}_layout_$$derate.txt \
	      $(STA) -no_init -exit flow/checks/view_match.tcl \
	      > $(view_dir)/$${corner}_layout_$$derate.log 2>&1 || status=1; \
	  done; \
	  SESSION=view CORNER=$$corner $(view_env) OUT_FILE=$(view_dir)/$${corner}_view.txt \
	    BASIS_TABLE=$(view_dir)/$${corner}_layout_0.txt OCV_TABLE=$(view_dir)/$${corner}_layout_1.txt \
	    REPORT_FILE=$(view_dir)/$$corner.rpt \
	    $(STA) -no_init -exit flow/checks/view_match.tcl > $(view_dir)/$${corner}_view.log 2>&1 || status=1; \
	  grep -v "^OPTIMISTIC\|^MISMATCH\|^MISSING" $(view_dir)/$$corner.rpt \
	    || { echo "VIEW MATCH FAIL: $(LEVEL), no report at $$corner"; status=1; }; \
	  echo; \
	done; } > $(view_report); \
	cat $(view_report); \
	exit $$status

# An abstract with its clock pin renamed, and the fast view judged against
# the slow layout, must each fail
view-match-fault:
	rm -rf $(view_dir)_fault
	mkdir -p $(view_dir)_fault
	sed 's/^  PIN core_clk$$/  PIN core_clock/; s/^  END core_clk$$/  END core_clock/' \
	  $(view_files)/$(LEVEL).lef > $(view_dir)_fault/renamed.lef
	! cmp -s $(view_files)/$(LEVEL).lef $(view_dir)_fault/renamed.lef
	if $(view_env) LEF_FILE=$(view_dir)_fault/renamed.lef \
	     openroad -exit -no_init flow/checks/lef_match.tcl > $(view_dir)_fault/lef.log 2>&1; then \
	  echo "LEF MATCH FAULT: $(LEVEL), the renamed abstract passed"; exit 1; \
	fi
	grep "^LEF MATCH FAIL" $(view_dir)_fault/lef.log
	grep -q "^MISSING core_clk " $(view_dir)_fault/lef.log
	grep -q "^EXTRA core_clock " $(view_dir)_fault/lef.log
	for derate in 0 1; do \
	  DERATE=$$derate SESSION=layout CORNER=SS $(view_env) OUT_FILE=$(view_dir)_fault/SS_layout_$$derate.txt \
	    $(STA) -no_init -exit flow/checks/view_match.tcl > $(view_dir)_fault/SS_layout_$$derate.log 2>&1 || exit 1; \
	done
	if VIEW_CORNER=FF SESSION=view CORNER=SS $(view_env) OUT_FILE=$(view_dir)_fault/SS_view.txt \
	     BASIS_TABLE=$(view_dir)_fault/SS_layout_0.txt OCV_TABLE=$(view_dir)_fault/SS_layout_1.txt \
	     REPORT_FILE=$(view_dir)_fault/SS.rpt \
	     $(STA) -no_init -exit flow/checks/view_match.tcl > $(view_dir)_fault/SS_view.log 2>&1; then \
	  echo "VIEW MATCH FAULT: $(LEVEL), the fast view passed against the slow layout"; exit 1; \
	fi
	echo "$$(grep -c "^OPTIMISTIC" $(view_dir)_fault/SS.rpt) optimistic ports or checks"
	tail -1 $(view_dir)_fault/SS.rpt
	grep -q "^OPTIMISTIC" $(view_dir)_fault/SS.rpt
	grep -q "^VIEW MATCH FAIL" $(view_dir)_fault/SS.rpt
	@echo "view match fails on the renamed clock pin and on the fast view, as it must"

# Every level in turn, for the sign-off target
view-match-levels:
	status=0; for level in $(LEVELS); do $(MAKE) view-match LEVEL=$$level || status=1; done; exit $$status

view-match-faults:
	for level in $(LEVELS); do $(MAKE) view-match-fault LEVEL=$$level || exit 1; done

top-view-match:
	$(MAKE) view-match LEVEL=bermejo_attn

top-view-match-fault:
	$(MAKE) view-match-fault LEVEL=bermejo_attn

# ============================================================================
# Hold cells of the partitions
# ============================================================================

.PHONY: hold-classes hold-classes-fault view-match-levels view-match-faults

# Each partition's final hold cells classed by path at FF and SS. A
# measurement for the records, which judges nothing.
hold-classes:
	mkdir -p build/reports
	for level in attn_slice attn_scorer; do \
	  for corner in FF SS; do \
	    LEVEL=$$level BUILD=$(LAYOUT_ROOT)/$$level CORNER=$$corner \
	      REPORT_FILE=build/reports/hold_classes_$${level}_$$corner.rpt \
	      openroad -exit -no_init -threads 1 flow/checks/hold_classes.tcl \
	      > build/reports/hold_classes_$${level}_$$corner.log 2>&1 || exit 1; \
	    tail -1 build/reports/hold_classes_$${level}_$$corner.log; \
	  done; \
	done

# The slice's placed database, which has no hold cell, must stop the script
hold_fault_dir = build/timing/hold_classes_fault

hold-classes-fault:
	rm -rf $(hold_fault_dir)
	mkdir -p $(hold_fault_dir)
	ln -s $(CURDIR)/$(LAYOUT_ROOT)/attn_slice/4_place.odb $(hold_fault_dir)/6_final.odb
	ln -s $(CURDIR)/$(LAYOUT_ROOT)/attn_slice/6_final.spef $(hold_fault_dir)/6_final.spef
	if LEVEL=attn_slice BUILD=$(hold_fault_dir) CORNER=FF REPORT_FILE=$(hold_fault_dir)/hold_classes.rpt \
	     openroad -exit -no_init -threads 1 flow/checks/hold_classes.tcl > $(hold_fault_dir)/hold_classes.log 2>&1; then \
	  echo "HOLD CLASSES FAULT: the placed database passed"; exit 1; \
	fi
	grep "^HOLD CLASSES ERROR: no hold cell" $(hold_fault_dir)/hold_classes.log

# ============================================================================
# Area and power by cell class
# ============================================================================

.PHONY: power-area-split

# Each level's final cell area and workload power by cell class, from its
# final database and the power table of its sign-off run. SPLIT_RUN names
# the sign-off run's folder under build/signoff, full by default.
SPLIT_RUN ?= full

power-area-split:
	mkdir -p build/reports
	for level in $(LEVELS); do \
	  ODB=$(LAYOUT_ROOT)/$$level/6_final.odb OUT_FILE=build/reports/area_split_$$level.rpt \
	    openroad -exit -no_init flow/checks/area_split.tcl > build/reports/area_split_$$level.log 2>&1 \
	    || { tail -3 build/reports/area_split_$$level.log; exit 1; }; \
	  python3 flow/checks/power_split.py build/signoff/$$level.$(SPLIT_RUN)/power/instances.tsv \
	    build/reports/power_split_$$level.rpt > /dev/null || exit 1; \
	  echo "== $$level"; cat build/reports/area_split_$$level.rpt build/reports/power_split_$$level.rpt; \
	done
