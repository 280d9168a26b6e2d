# ============================================================================
# backend.mk
# Clock tree, routing and finishing stages
# ============================================================================

.PHONY: cts route finish

backend_common := flow/scripts/read_kit.tcl flow/scripts/read_corners.tcl $(wildcard constraints/$(LEVEL)_*.sdc)

cts_key    := $(call hash,flow/scripts/cts.tcl $(backend_common),$(place_key))
route_key  := $(call hash,flow/scripts/route.tcl $(backend_common),$(cts_key))
finish_key := $(call hash,flow/scripts/finish.tcl flow/scripts/views.tcl $(backend_common),$(route_key))

cts:    $(STAMPS)/cts.$(cts_key)
route:  $(STAMPS)/route.$(route_key)
finish: $(STAMPS)/finish.$(finish_key)

$(STAMPS)/cts.$(cts_key): $(STAMPS)/place.$(place_key)
	$(call run_stage,cts)

$(STAMPS)/route.$(route_key): $(STAMPS)/cts.$(cts_key)
	$(call run_stage,route)

$(STAMPS)/finish.$(finish_key): $(STAMPS)/route.$(route_key)
	$(call run_stage,finish)
