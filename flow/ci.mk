# Continuous integration flow

# CI places the top on an abstract of the placed lane rather than of the
# routed one, which saves the lane's clock tree, routing and ECO. The scripts
# and the sign-off configuration read a block's views from
# build/LANE/views, so the top's CI stages run in a tree of their own under
# build/ci, whose build/ holds that abstract. The routed lane's views stay
# the full flow's alone.
CI_TREE := build/ci/tree
CI_VIEWS := $(CI_TREE)/build/$(LANE)/views
CI_LANE_VIEWS := $(CI_VIEWS)/$(LANE).lef $(CI_VIEWS)/$(LANE).chains \
  $(foreach corner,$(CORNERS),$(CI_VIEWS)/$(LANE)_$(corner).lib)
CI_TOP := $(CI_TREE)/build/$(TOP)

# The views are single sessions of a few seconds, written side by side.
CI_VIEW_THREADS := 2

# Link every entry of the checkout but build/ into the tree
define link_tree
	@mkdir -p $(CI_TREE)
	@for entry in $(filter-out build,$(wildcard *)); do ln -sfn $(CURDIR)/$$entry $(CI_TREE)/$$entry; done
endef

# Write one corner's view of the placed lane
define ci_views
	@mkdir -p build/$(LANE)/logs $(CI_VIEWS)
	@echo "== $(LANE) CI views $(1)"
	@start=$$(date +%s); \
	LEVEL=$(LANE) BUILD_DIR=build/$(LANE) SDC_FILE=$(SDC_$(LANE)) CORNER=$(1) VIEWS_DIR=$(CI_VIEWS) \
	  NUM_THREADS=$(CI_VIEW_THREADS) openroad -exit -no_init -threads $(CI_VIEW_THREADS) flow/lib/ci_views.tcl \
	  2>&1 | tee build/$(LANE)/logs/ci_views_$(1).log; \
	echo "== $(LANE) CI views $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Run one stage of the top in the tree
define ci_stage
	$(link_tree)
	@mkdir -p $(CI_TOP)/logs
	@echo "== $(TOP) CI $(1)"
	@start=$$(date +%s); \
	cd $(CI_TREE); \
	LEVEL=$(TOP) BUILD_DIR=build/$(TOP) SDC_FILE=$(SDC_$(TOP)) \
	  $(OPENROAD) flow/lib/$(1).tcl 2>&1 | tee build/$(TOP)/logs/$(1).log; \
	echo "== $(TOP) CI $(1) done in $$(( $$(date +%s) - start )) s" | tee -a build/$(TOP)/logs/$(1).log
endef

# Lane abstract from placement
$(CI_TREE)/build/$(LANE)/stamps/views.sha256: build/$(LANE)/placed.odb $(SDC_$(LANE)) $(LIBRARY) \
    flow/lib/ci_views.tcl flow/$(LANE)/setup.tcl flow/$(LANE)/clock.tcl FORCE
	$(call digest,$(TOOL_VERSIONS))

$(CI_VIEWS)/$(LANE).lef $(CI_VIEWS)/$(LANE).chains $(CI_VIEWS)/$(LANE)_SS.lib &: \
    $(CI_TREE)/build/$(LANE)/stamps/views.sha256
	$(call ci_views,SS)

$(CI_VIEWS)/$(LANE)_%.lib: $(CI_TREE)/build/$(LANE)/stamps/views.sha256
	$(call ci_views,$*)

# Top through global placement on that abstract, from the full flow's own
# synthesis, which reads no lane view
$(CI_TOP)/synth.v: build/$(TOP)/synth.v
	@mkdir -p $(@D)
	cp $< $@

$(CI_TOP)/stamps/floorplan.sha256: $(CI_TOP)/synth.v $(SDC_$(TOP)) $(LIBRARY) flow/lib/floorplan.tcl \
    flow/lib/pdn.tcl flow/lib/scan_swap.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/floorplan.tcl \
    $(CI_LANE_VIEWS) FORCE
	$(call digest,$(TOOL_VERSIONS))

$(CI_TOP)/floorplan.odb: $(CI_TOP)/stamps/floorplan.sha256
	$(call ci_stage,floorplan)

$(CI_TOP)/stamps/global_place.sha256: $(CI_TOP)/floorplan.odb $(SDC_$(TOP)) $(LIBRARY) \
    flow/lib/global_place.tcl flow/lib/scan_stitch.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl \
    $(CI_LANE_VIEWS) FORCE
	$(call digest,$(TOOL_VERSIONS))

$(CI_TOP)/global_place.odb: $(CI_TOP)/stamps/global_place.sha256
	$(call ci_stage,global_place)

$(CI_TOP)/stamps/spares.sha256: $(CI_TOP)/global_place.odb $(SDC_$(TOP)) $(LIBRARY) \
    flow/lib/spares.tcl flow/lib/spare_plan.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl $(CI_LANE_VIEWS) FORCE
	$(call digest,$(TOOL_VERSIONS))

$(CI_TOP)/spares.odb: $(CI_TOP)/stamps/spares.sha256
	$(call ci_stage,spares)

# Hold the placed top to the floorplan and scan targets, and its spare
# cells to their plan. Its global placement fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an open
# supply.
ci-place: $(CI_TOP)/spares.odb
	$(link_tree)
	cd $(CI_TREE); \
	LEVEL=$(TOP) CHECK_DB=build/$(TOP)/spares.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	  2>&1 | tee build/$(TOP)/logs/check_floorplan_ci.log; \
	LEVEL=$(TOP) CHECK_DB=build/$(TOP)/spares.odb SPARE_PLAN=build/$(TOP)/spares_plan.txt openroad -exit -no_init \
	  scripts/check_spares.tcl 2>&1 | tee build/$(TOP)/logs/check_spares_ci.log

# Show the check refusing a bad outline on the CI top, with the rule of the
# full flow run in the tree on its database as it stands
ci-floorplan-case: $(CI_TOP)/global_place.odb
	$(link_tree)
	$(MAKE) -C $(CI_TREE) -o build/$(TOP)/global_place.odb check-floorplan-case
