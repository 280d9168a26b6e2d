# ============================================================================
# backend.mk
# Clock tree, routing and finishing stages
# ============================================================================

.PHONY: cts route eco finish handoff

backend_common := flow/scripts/read_kit.tcl flow/scripts/read_corners.tcl $(wildcard constraints/$(LEVEL)_*.sdc)

cts_key    := $(call hash,flow/scripts/cts.tcl $(backend_common),$(place_key))
route_key  := $(call hash,flow/scripts/route.tcl $(backend_common),$(cts_key))
eco_key    := $(call hash,flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/extract.tcl $(backend_common),$(route_key))
finish_key := $(call hash,flow/scripts/finish.tcl flow/scripts/views.tcl $(backend_common),$(eco_key))

cts:    $(STAMPS)/cts.$(cts_key)
route:  $(STAMPS)/route.$(route_key)
eco:    $(STAMPS)/eco.$(eco_key)
finish: $(STAMPS)/finish.$(finish_key)

$(STAMPS)/cts.$(cts_key): $(STAMPS)/place.$(place_key)
	$(call run_stage,cts)

$(STAMPS)/route.$(route_key): $(STAMPS)/cts.$(cts_key)
	$(call run_stage,route)

$(STAMPS)/eco.$(eco_key): $(STAMPS)/route.$(route_key)
	$(call run_stage,eco)

$(STAMPS)/finish.$(finish_key): $(STAMPS)/eco.$(eco_key)
	$(call run_stage,finish)

# Timing and abstract views of the top, one corner a session, for the chip
top_views_key := $(call hash,flow/scripts/top_views.tcl,$(finish_key))

$(STAMPS)/views.$(top_views_key): $(STAMPS)/finish.$(finish_key)
	mkdir -p $(BUILD)/logs
	rm -f $(STAMPS)/views.*
	for corner in SS FF TT; do \
	  CORNER=$$corner VIEW_DIR=$(BUILD)/views openroad -exit -no_init flow/scripts/top_views.tcl \
	    > $(BUILD)/logs/views_$$corner.log 2>&1; \
	done
	touch $@

# Hand-off views of a level, copied from its final stage
handoff_views = views/$(LEVEL).lef $(foreach corner,slow fast typical,views/$(LEVEL)_$(corner).lib)
handoff_files = 6_final.gds 6_final.v 6_final.spef $(handoff_views)

handoff: finish $(if $(filter $(LEVEL),$(PARTITIONS)),,$(STAMPS)/views.$(top_views_key))
	mkdir -p $(BUILD)/handoff
	cp $(addprefix $(BUILD)/,$(handoff_files)) $(wildcard constraints/$(LEVEL)_*.sdc) $(BUILD)/handoff/
	ls -l $(BUILD)/handoff
