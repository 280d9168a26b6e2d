# ============================================================================
# Makefile
# Build and check flow of Bermejo-ATTN
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

LEVEL          ?= attn_slice
LEVELS          = attn_slice attn_scorer bermejo_attn
PARTITIONS      = attn_slice attn_scorer
BENCH_LEVELS    = attn_scorer bermejo_attn
MAIN_PARTITION  = attn_slice
JOBS           ?= 4

# Thread count of each level's flow stages
# Placement and routing repeat exactly only at a fixed thread count, so the
# count belongs to the level and the command line cannot change it.
threads_attn_slice   = 6
threads_attn_scorer  = 8
threads_bermejo_attn = 8
override THREADS := $(threads_$(LEVEL))

FLOW_HOME ?= /opt/orfs/flow
BUILD      = build/$(LEVEL)
STAMPS     = $(BUILD)/stamps

# The stage scripts find their level and folder here
export LEVEL BUILD THREADS

.PHONY: synth floorplan pdn place all-place early bench mutants check-placed check-faults layout-faults xcheck test signoff power-sources clean

# ============================================================================
# Content stamps
# ============================================================================

# A stage runs again only when the content of its inputs changes. Its stamp
# is named by a hash over those files, a string of settings and the key of
# the stage before it, so a change anywhere upstream renames every stamp after.
hash = $(shell (echo '$(2)'; cat $(sort $(wildcard $(1))) /dev/null) | sha256sum | cut -c1-16)

rtl_attn_slice   = rtl/attn_pkg.sv $(wildcard rtl/common/*.sv rtl/slice/*.sv)
rtl_attn_scorer  = rtl/attn_pkg.sv $(wildcard rtl/common/*.sv rtl/scorer/*.sv)
rtl_bermejo_attn = rtl/attn_pkg.sv $(wildcard rtl/*/*.sv)

level_scripts = $(wildcard flow/$(LEVEL)/*.tcl)

# ============================================================================
# Synthesis
# ============================================================================

# Yosys maps flops to DFFHQx4 unless barred, and that cell has no scan twin.
# The platform sets DONT_USE_CELLS itself, so the list is given on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs_settings = DESIGN_CONFIG=$(CURDIR)/flow/synth/$(LEVEL).mk \
                PROJECT_DIR=$(CURDIR) \
                WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
                NUM_CORES=4 \
                DONT_USE_CELLS='$(DONT_USE_CELLS)'

orfs_results = $(BUILD)/orfs/results/asap7/$(LEVEL)/base
orfs_reports = $(BUILD)/orfs/reports/asap7/$(LEVEL)/base

synth_inputs = $(rtl_$(LEVEL)) \
               flow/synth/common.mk \
               flow/synth/$(LEVEL).mk \
               $(wildcard flow/synth/*.tcl) \
               constraints/$(LEVEL)_func.sdc
synth_key   := $(call hash,$(synth_inputs),$(orfs_settings))

# The cell report is cheap and follows its script, so it is written every time
synth: $(STAMPS)/synth.$(synth_key)
	awk -f flow/synth/synth_cells.awk $(orfs_reports)/synth_stat.txt > $(BUILD)/reports/synth_cells.txt

$(STAMPS)/synth.$(synth_key):
	rm -rf $(BUILD)/orfs
	mkdir -p $(BUILD)/logs $(BUILD)/reports $(STAMPS)
	TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) $(orfs_settings) do-yosys-canonicalize do-yosys \
	  > $(BUILD)/logs/1_synth.log 2>&1 || { tail -40 $(BUILD)/logs/1_synth.log; exit 1; }
	cp $(orfs_results)/1_2_yosys.v $(BUILD)/1_synth.v
	cp constraints/$(LEVEL)_func.sdc $(BUILD)/1_synth.sdc
	rm -f $(STAMPS)/synth.*
	touch $@

# ============================================================================
# Floorplan, power grid and placement
# ============================================================================

# The top reads its partitions' views, so their content is part of its key
views_attn_slice   =
views_attn_scorer  =
views_bermejo_attn = $(wildcard $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).lef build/$(partition)/views/$(partition)_*.lib))

floorplan_key := $(call hash,flow/scripts/read_kit.tcl flow/scripts/floorplan.tcl $(level_scripts) constraints/$(LEVEL)_func.sdc $(views_$(LEVEL)),$(synth_key))
pdn_key       := $(call hash,flow/scripts/pdn.tcl $(level_scripts),$(floorplan_key))
place_key     := $(call hash,flow/scripts/place.tcl flow/scripts/scan_insert.tcl flow/scripts/abstract.tcl $(level_scripts) $(wildcard constraints/$(LEVEL)_*.sdc),$(pdn_key))

define run_stage
	mkdir -p $(BUILD)/logs $(STAMPS)
	openroad -exit -no_init -threads $(THREADS) flow/scripts/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log
	rm -f $(STAMPS)/$(1).*
	touch $@
endef

floorplan: $(STAMPS)/floorplan.$(floorplan_key)
pdn:       $(STAMPS)/pdn.$(pdn_key)
place:     $(STAMPS)/place.$(place_key)

$(STAMPS)/floorplan.$(floorplan_key): $(STAMPS)/synth.$(synth_key)
	$(call run_stage,floorplan)

$(STAMPS)/pdn.$(pdn_key): $(STAMPS)/floorplan.$(floorplan_key)
	$(call run_stage,pdn)

$(STAMPS)/place.$(place_key): $(STAMPS)/pdn.$(pdn_key)
	$(call run_stage,place)

all-place:
	for level in $(PARTITIONS); do $(MAKE) place LEVEL=$$level; done

include flow/make/backend.mk
include flow/make/equiv.mk
include flow/make/latency.mk
include flow/make/scan.mk
include flow/make/timing.mk
include flow/make/revision_b.mk
include flow/make/signoff.mk

# ============================================================================
# Checks
# ============================================================================

# Early sign-off reads the placed database where it is current, else the netlist
early_input = $(if $(wildcard $(STAMPS)/place.$(place_key)),$(BUILD)/4_place.odb,$(BUILD)/1_synth.v)

early: synth
	signoff run signoff/$(LEVEL).toml --early $(early_input)

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(JOBS) --out build/signoff/$$level.bench; \
	done

# Mutants and coverage of the levels whose bench drives their own ports
mutants:
	for level in $(BENCH_LEVELS); do \
	  signoff run signoff/$$level.toml --only coverage,mutants -j $(JOBS) --out build/signoff/$$level.mutants; \
	done

# Placed design against the floorplan and scan targets
check-placed: place
	LEVEL=$(LEVEL) ODB=$(BUILD)/4_place.odb openroad -exit -no_init flow/checks/placed_checks.tcl \
	  2>&1 | tee $(BUILD)/reports/placed_checks.log | grep -E "^(MISS|PLACED|utilization|SLVT|chain|scan)"

# The same check on a copy with a turned macro, a moved port and a cut
# chain, and with faulty constraints or an SLVT limit of 0%, must miss each.
check-faults: place
	$(MAKE) --no-print-directory layout-faults FAULT_ODB=$(BUILD)/4_place.odb FAULT_DIR=$(BUILD)/faults

# SCAN_CUT, where it is given, names the scan flops that the cut may take.
layout-faults:
	@if [ ! -f $(FAULT_ODB) ]; then echo "MISS $(FAULT_ODB) does not exist"; exit 1; fi
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	LEVEL=$(LEVEL) ODB=$(FAULT_ODB) BAD=$(FAULT_DIR)/bad.odb $(if $(SCAN_CUT),SCAN_CUT='$(SCAN_CUT)') \
	  openroad -exit -no_init flow/checks/bad_layout.tcl > $(FAULT_DIR)/bad_layout.log 2>&1
	grep -E "^(turned|moved|cut)" $(FAULT_DIR)/bad_layout.log
	! LEVEL=$(LEVEL) ODB=$(FAULT_DIR)/bad.odb openroad -exit -no_init flow/checks/placed_checks.tcl \
	  > $(FAULT_DIR)/bad_checks.log 2>&1
	grep -E "^MISS (macro|port|chain|scan)" $(FAULT_DIR)/bad_checks.log
	grep -q "MISS macro .* is MX, planned" $(FAULT_DIR)/bad_checks.log
	grep -q "MISS port .* is not on the" $(FAULT_DIR)/bad_checks.log
	grep -q "MISS chain .* does not reach" $(FAULT_DIR)/bad_checks.log
	sed 's/^set_load .*/&\nset_false_path -from [get_ports no_such_port]/' constraints/$(LEVEL)_func.sdc \
	  > $(FAULT_DIR)/bad_port.sdc
	! SDC_FILES=$(FAULT_DIR)/bad_port.sdc LEVEL=$(LEVEL) ODB=$(FAULT_ODB) \
	  openroad -exit -no_init flow/checks/placed_checks.tcl > $(FAULT_DIR)/bad_port.log 2>&1
	grep -q "MISS .*no_such_port' not found" $(FAULT_DIR)/bad_port.log
	grep -v '^set_output_delay' constraints/$(LEVEL)_func.sdc > $(FAULT_DIR)/bad_output.sdc
	! SDC_FILES=$(FAULT_DIR)/bad_output.sdc LEVEL=$(LEVEL) ODB=$(FAULT_ODB) \
	  openroad -exit -no_init flow/checks/placed_checks.tcl > $(FAULT_DIR)/bad_output.log 2>&1
	grep -q "MISS .*unconstrained endpoints" $(FAULT_DIR)/bad_output.log
	! SLVT_LIMIT=0 LEVEL=$(LEVEL) ODB=$(FAULT_ODB) openroad -exit -no_init flow/checks/placed_checks.tcl \
	  > $(FAULT_DIR)/slvt.log 2>&1
	grep -q "^MISS SLVT share" $(FAULT_DIR)/slvt.log
	@echo "placed checks fail on every fault of $(FAULT_ODB), as they must"

# Four-state simulation: no control output is unknown after reset
xcheck_files = rtl/attn_pkg.sv $(wildcard rtl/common/*.sv rtl/scorer/*.sv rtl/slice/*.sv rtl/top/*.sv) \
               $(wildcard tb/macros/*.sv) tb/attn_reset_xcheck.sv

xcheck:
	mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/sim -s attn_reset_xcheck $(xcheck_files) 2> build/xcheck/build.log
	vvp -n build/xcheck/sim | tee build/xcheck/run.log | tail -3
	grep -q "^XCHECK PASS" build/xcheck/run.log
	vvp -n build/xcheck/sim +skip_core_reset > build/xcheck/fault.log
	grep -q "^XCHECK FAIL" build/xcheck/fault.log
	@echo "four-state check fails without the core reset, as it must"

test: bench mutants xcheck latency latency-fault revision-b-test
	$(MAKE) check-placed check-faults LEVEL=$(MAIN_PARTITION)
	for level in $(LEVELS); do $(MAKE) early LEVEL=$$level; done

# ============================================================================
# Sign-off
# ============================================================================

# Feed points of the top grid under a chip M8 mesh, written into the
# sign-off configuration from the top's routed database
power-sources:
	BUILD=build/bermejo_attn OUT_FILE=signoff/bermejo_attn.sources.toml \
	  openroad -exit -no_init flow/scripts/power_sources.tcl > build/bermejo_attn/logs/power_sources.log 2>&1
	grep -E "^(VDD|VSS):" build/bermejo_attn/logs/power_sources.log

clean:
	rm -rf $(BUILD)
