# ============================================================================
# signoff.mk
# Steps of make signoff and their order
# ============================================================================

# Both revisions of every level to GDS, the sign-off command on each and
# the project's own checks. make runs the steps below side by side, each
# as soon as the steps it reads have ended. A top's sign-off run waits for
# its partitions' runs, since its levels check reads their reports. A
# failed build skips only the steps that read it. A sign-off run or check
# that fails leaves a mark in build/signoff_steps, so that every other step
# still runs and the target fails at the end.
.PHONY: signoff signoff-steps

SIGNOFF_STEPS = build/signoff_steps
SIGNOFF_SLOTS = 6

# The tops' runs are the longest, mostly design rule windows, so they take
# more jobs each.
TOP_JOBS ?= 6

# Each step's own make runs its targets one at a time, outside the steps'
# job slots, since some of them (the synthesis stages among them) must not
# run side by side.
step_make = $(MAKE) -j1 --no-print-directory

# RELEASE=1 applies the release bars, which compare the figures with
# runs/signoff.csv instead of writing them.
signoff_mode = $(if $(RELEASE),--release,--record)

define signoff_run
	signoff run signoff/$(1).toml -j $(2) $(signoff_mode) --out build/signoff/$(1).full \
	  > build/signoff_run_$(1).log 2>&1 || echo "SIGNOFF RUN FAIL: $(1)" > $(SIGNOFF_STEPS)/$(1).fail
	tail -1 build/signoff_run_$(1).log
endef

define signoff_checks
	for check in $(1); do \
	  $(step_make) $$check > $(SIGNOFF_STEPS)/$$check.log 2>&1 \
	    || echo "SIGNOFF SCRIPT FAIL: $$check" | tee $(SIGNOFF_STEPS)/$$check.fail; \
	done
endef

signoff:
	rm -rf $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)
	start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_SLOTS) signoff-steps || status=1; \
	$(call signoff_checks,power-area-split); \
	cat $(SIGNOFF_STEPS)/*.fail 2>/dev/null && status=1; \
	echo "make signoff wall time $$(( $$(date +%s) - start )) s"; \
	exit $$status

signoff_steps = step-build-attn_slice step-build-attn_scorer step-build-bermejo_attn \
                step-build-revision-b-scorer step-build-revision-b-top \
                step-signoff-attn_slice step-signoff-attn_scorer step-signoff-attn_scorer_revision_b \
                step-signoff-bermejo_attn step-signoff-bermejo_attn_revision_b \
                step-checks step-revision-b-scan step-revision-b-checks

.PHONY: $(signoff_steps)

signoff-steps: $(signoff_steps)

# ============================================================================
# Builds
# ============================================================================

step-build-attn_slice step-build-attn_scorer: step-build-%:
	$(step_make) handoff LEVEL=$* > build/signoff_$*.log 2>&1

step-build-bermejo_attn: step-build-attn_slice step-build-attn_scorer
	$(step_make) handoff LEVEL=bermejo_attn > build/signoff_bermejo_attn.log 2>&1
	$(step_make) power-sources

step-build-revision-b-scorer: step-build-attn_scorer
	$(step_make) revision-b-scorer revision-b-bench-sources > build/signoff_revision_b.log 2>&1

step-build-revision-b-top: step-build-bermejo_attn step-build-revision-b-scorer
	$(step_make) revision-b-top >> build/signoff_revision_b.log 2>&1

# ============================================================================
# Sign-off runs
# ============================================================================

step-signoff-attn_slice: step-build-attn_slice
	$(call signoff_run,attn_slice,$(JOBS))

# The scorer's run waits for the revision B ECO, which holds as many
# threads, to keep the cores from being oversubscribed beside the top's build.
step-signoff-attn_scorer: step-build-attn_scorer step-build-revision-b-scorer
	$(call signoff_run,attn_scorer,$(JOBS))

step-signoff-attn_scorer_revision_b: step-build-revision-b-scorer
	$(call signoff_run,attn_scorer_revision_b,$(JOBS))

step-signoff-bermejo_attn: step-build-bermejo_attn step-signoff-attn_slice step-signoff-attn_scorer
	$(call signoff_run,bermejo_attn,$(TOP_JOBS))

step-signoff-bermejo_attn_revision_b: step-build-revision-b-top step-signoff-attn_slice \
                                      step-signoff-attn_scorer_revision_b
	$(call signoff_run,bermejo_attn_revision_b,$(TOP_JOBS))

# ============================================================================
# Own checks
# ============================================================================

# The area and power split reads the sign-off runs' power tables, so the
# signoff target runs it last.
own_checks = scan-shift scan-shift-fault xcheck xcheck-netlist flat-timing flat-timing-fault \
             check-final corner-figures corner-figures-fault latency latency-fault \
             softmax-equiv softmax-equiv-fault view-match-levels view-match-faults \
             hold-classes hold-classes-fault
revision_b_scan   = revision-b-scan-shift revision-b-scan-shift-fault revision-b-xcheck-netlist \
                    revision-b-check-final revision-b-check-final-fault
revision_b_checks = revision-b-count-fault revision-b-loop-timing revision-b-loop-timing-fault \
                    revision-b-flat-timing revision-b-handoff revision-b-top-view-match \
                    revision-b-scorer-view-match

# The cell models are built once here, ahead of the chains that read them.
# The flat timing sessions of the two revisions hold several GB each, so
# revision B's later checks wait for revision A's.
step-checks: step-build-bermejo_attn $(SCAN_MODELS)
	$(call signoff_checks,$(own_checks))

step-revision-b-scan: step-build-revision-b-top $(SCAN_MODELS)
	$(call signoff_checks,$(revision_b_scan))

step-revision-b-checks: step-build-revision-b-top step-checks
	$(call signoff_checks,$(revision_b_checks))
