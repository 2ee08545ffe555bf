# Lyrebird-DPRX implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := lyrebird_dprx
LANE := dprx_lane
LEVEL ?= $(TOP)
NUM_THREADS ?= 4
CORNERS := SS FF TT
PYTHON_EXE ?= python3

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# Own checks read the top from TOP_BUILD and the RTL, testbench and model
# from SOURCE_ROOT, and write under CHECK_DIR. A check of another top keeps
# its outputs in that top's folder, apart from the release's.
TOP_BUILD ?= build/$(TOP)
SOURCE_ROOT ?= .
CHECK_DIR ?= $(if $(filter build/$(TOP),$(TOP_BUILD)),build,$(TOP_BUILD)/checks)
LEVEL_BUILD = $(if $(filter $(TOP),$(LEVEL)),$(TOP_BUILD),build/$(LEVEL))
export TOP_BUILD SOURCE_ROOT CHECK_DIR

# The top closes at the fast grade (flow/lyrebird_dprx/setup.tcl).
SDC_$(TOP) ?= constraints/$(TOP)_fast.func.sdc
SDC_$(LANE) ?= constraints/$(LANE).func.sdc
# Stages that time every sign-off mode read the modes from the sign-off
# configuration, and each mode's constraints with the files they source.
SDC_MODES_$(TOP) ?= $(wildcard constraints/$(TOP).*.sdc constraints/$(TOP)_fast.*.sdc) signoff/$(TOP)_fast.toml
SDC_MODES_$(LANE) ?= $(wildcard constraints/$(LANE).*.sdc) signoff/$(LANE).toml

export FLOW_HOME NUM_THREADS RTL_FILES
export TMPDIR := /tmp

LIBRARY := flow/lib/libraries.tcl flow/lib/common.tcl flow/lib/reports.tcl
LANE_VIEWS := build/$(LANE)/views/$(LANE).lef build/$(LANE)/views/$(LANE).chains \
  build/$(LANE)/views/$(LANE).latency \
  $(foreach corner,$(CORNERS),build/$(LANE)/views/$(LANE)_$(corner).lib)
BLOCK_VIEWS_$(TOP) := $(LANE_VIEWS)
BLOCK_VIEWS_$(LANE) :=

KIT_DIR = $(FLOW_HOME)/platforms/asap7
VT_FLAVORS := L R SL
CELL_LEFS = $(foreach vt,$(VT_FLAVORS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,$(VT_FLAVORS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_$(TOP) = $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_256x64.lef \
  build/$(LANE)/views/$(LANE).lef
GDS_LEFS_$(LANE) =
GDS_BLOCKS_$(TOP) = build/$(LANE)/views/$(LANE).gds
GDS_BLOCKS_$(LANE) =

# Tool versions count as inputs of every stage.
TOOL_VERSIONS = $(shell yosys -V) $(shell openroad -version 2>/dev/null)

.PHONY: all synth floorplan global-place spares place cts global-route route route-eco final gds eco lane-views \
  image check-floorplan check-final check-floorplan-case scan-shift \
  scan-shift-case flat-timing flat-timing-case check-targets check-targets-case repair-nets repair-nets-case check-spares check-spares-case ci ci-place ci-floorplan-case early signoff handoff \
  integration-figures replay-power clean FORCE
FORCE:

all: gds $(if $(filter $(TOP),$(LEVEL)),image)

synth: build/$(LEVEL)/synth.v
floorplan: build/$(LEVEL)/floorplan.odb
global-place: build/$(LEVEL)/global_place.odb
spares: build/$(LEVEL)/spares.odb
place: build/$(LEVEL)/placed.odb
cts: build/$(LEVEL)/cts.odb
global-route: build/$(LEVEL)/global_route.odb
route: build/$(LEVEL)/routed.odb
route-eco: build/$(LEVEL)/routed_eco.odb
final: build/$(LEVEL)/final.odb
gds: build/$(LEVEL)/final.gds
eco: build/$(LEVEL)/eco.odb
lane-views: $(LANE_VIEWS)
image: build/$(TOP)/final.png

# Rewrite a stage's digest only when its inputs' content changes, so that
# the stage reruns on a changed input and never on a newer date alone.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Run one stage of a level with its log and run time
define stage
	@mkdir -p build/$(1)/logs
	@echo "== $(1) $(2)"
	@start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=build/$(1) SDC_FILE=$(SDC_$(1)) $(3) 2>&1 | tee build/$(1)/logs/$(2).log; \
	echo "== $(1) $(2) done in $$(( $$(date +%s) - start )) s" | tee -a build/$(1)/logs/$(2).log
endef

OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)

define level_rules
build/$(1)/stamps/synth.sha256: $(RTL_FILES) flow/lib/synth.tcl flow/lib/libraries.tcl flow/$(1)/setup.tcl FORCE
	$$(call digest,$$(TOOL_VERSIONS))

build/$(1)/synth.v: build/$(1)/stamps/synth.sha256
	$$(call stage,$(1),synth,yosys -c flow/lib/synth.tcl)

build/$(1)/stamps/floorplan.sha256: build/$(1)/synth.v $(SDC_$(1)) $(LIBRARY) flow/lib/floorplan.tcl \
    flow/lib/pdn.tcl flow/lib/scan_swap.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
    $(BLOCK_VIEWS_$(1)) FORCE
	$$(call digest,$$(TOOL_VERSIONS))

build/$(1)/floorplan.odb: build/$(1)/stamps/floorplan.sha256
	$$(call stage,$(1),floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

build/$(1)/stamps/global_place.sha256: build/$(1)/floorplan.odb $(SDC_$(1)) $(LIBRARY) \
    flow/lib/global_place.tcl flow/lib/scan_stitch.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
    $(BLOCK_VIEWS_$(1)) FORCE
	$$(call digest,$$(TOOL_VERSIONS))

build/$(1)/global_place.odb: build/$(1)/stamps/global_place.sha256
	$$(call stage,$(1),global_place,$(OPENROAD) flow/lib/global_place.tcl)

build/$(1)/stamps/spares.sha256: build/$(1)/global_place.odb $(SDC_$(1)) $(LIBRARY) \
    flow/lib/spares.tcl flow/lib/spare_plan.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl FORCE
	$$(call digest,$$(TOOL_VERSIONS))

build/$(1)/spares.odb: build/$(1)/stamps/spares.sha256
	$$(call stage,$(1),spares,$(OPENROAD) flow/lib/spares.tcl)

build/$(1)/stamps/place.sha256: build/$(1)/spares.odb $(SDC_$(1)) $(LIBRARY) \
    flow/lib/place.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(BLOCK_VIEWS_$(1)) FORCE
	$$(call digest,$$(TOOL_VERSIONS))

build/$(1)/placed.odb: build/$(1)/stamps/place.sha256
	$$(call stage,$(1),place,$(OPENROAD) flow/lib/place.tcl)

build/$(1)/stamps/cts_tree.sha256: build/$(1)/placed.odb $(SDC_$(1)) $(LIBRARY) flow/lib/cts.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(BLOCK_VIEWS_$(1)) FORCE
	$$(call digest,$$(TOOL_VERSIONS))

build/$(1)/cts_tree.odb: build/$(1)/stamps/cts_tree.sha256
	$$(call stage,$(1),cts,$(OPENROAD) flow/lib/cts.tcl)

build/$(1)/stamps/cts.sha256: build/$(1)/cts_tree.odb $(SDC_MODES_$(1)) $(LIBRARY) flow/lib/clock_joins.tcl flow/lib/scan_restitch.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(BLOCK_VIEWS_$(1)) FORCE
	$$(call digest,$$(TOOL_VERSIONS))

build/$(1)/cts.odb: build/$(1)/stamps/cts.sha256
	$$(call stage,$(1),clock_joins,$(OPENROAD) flow/lib/clock_joins.tcl)

build/$(1)/stamps/global_route.sha256: build/$(1)/cts.odb $(SDC_MODES_$(1)) $(LIBRARY) \
    flow/lib/global_route.tcl flow/lib/route_repair.tcl flow/lib/global_route_leaves.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(BLOCK_VIEWS_$(1)) FORCE
	$$(call digest,$$(TOOL_VERSIONS))

build/$(1)/global_route.odb: build/$(1)/stamps/global_route.sha256
	$$(call stage,$(1),global_route,$(OPENROAD) flow/lib/global_route.tcl)

build/$(1)/stamps/routed.sha256: build/$(1)/global_route.odb $(SDC_$(1)) $(LIBRARY) \
    flow/lib/detail_route.tcl flow/$(1)/setup.tcl $(BLOCK_VIEWS_$(1)) FORCE
	$$(call digest,$$(TOOL_VERSIONS))

build/$(1)/routed.odb: build/$(1)/stamps/routed.sha256
	$$(call stage,$(1),detail_route,$(OPENROAD) flow/lib/detail_route.tcl)

build/$(1)/stamps/routed_eco.sha256: build/$(1)/routed.odb $(SDC_MODES_$(1)) $(LIBRARY) flow/lib/route_eco.tcl flow/lib/extract.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(BLOCK_VIEWS_$(1)) FORCE
	$$(call digest,$$(TOOL_VERSIONS))

build/$(1)/routed_eco.odb: build/$(1)/stamps/routed_eco.sha256
	$$(call stage,$(1),route_eco,$(OPENROAD) flow/lib/route_eco.tcl)

build/$(1)/stamps/final.sha256: build/$(1)/routed_eco.odb $(SDC_MODES_$(1)) $(LIBRARY) flow/lib/final.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(BLOCK_VIEWS_$(1)) FORCE
	$$(call digest,$$(TOOL_VERSIONS))

build/$(1)/final.odb: build/$(1)/stamps/final.sha256
	$$(call stage,$(1),final,$(OPENROAD) flow/lib/final.tcl)

# Stream the layout with every cell's GDS. The SRAM models have no GDS, so
# their cells may stay empty.
build/$(1)/final.gds: build/$(1)/final.odb $(GDS_BLOCKS_$(1))
	@mkdir -p build/$(1)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_DIR)/KLayout/asap7.lyt --output build/$(1)/klayout.lyt \
	  --lef-files $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(GDS_LEFS_$(1)) \
	  --reference-dir build/$(1)
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def \
	  -rd in_files="$(CELL_GDS) $(GDS_BLOCKS_$(1))" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$(1)/logs/gds.log

build/$(1)/stamps/eco.sha256: build/$(1)/placed.odb $(SDC_$(1)) $(LIBRARY) flow/lib/eco.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl $(BLOCK_VIEWS_$(1)) FORCE
	$$(call digest,$$(TOOL_VERSIONS))

build/$(1)/eco.odb: build/$(1)/stamps/eco.sha256
	$$(call stage,$(1),eco,$(OPENROAD) flow/lib/eco.tcl)
endef

$(foreach level,$(TOP) $(LANE),$(eval $(call level_rules,$(level))))

# Lane views for the top, one corner per session so that no corner's
# clock-to-output leaks into another's view
build/$(LANE)/stamps/views.sha256: build/$(LANE)/final.odb build/$(LANE)/final.gds $(SDC_MODES_$(LANE)) \
    $(LIBRARY) flow/lib/views.tcl flow/$(LANE)/setup.tcl flow/$(LANE)/clock.tcl FORCE
	$(call digest,$(TOOL_VERSIONS))

$(LANE_VIEWS) build/$(LANE)/views/$(LANE).gds &: build/$(LANE)/stamps/views.sha256
	@mkdir -p build/$(LANE)/logs build/$(LANE)/views
	cp build/$(LANE)/final.gds build/$(LANE)/views/$(LANE).gds
	for corner in $(CORNERS); do \
	  echo "== $(LANE) views $$corner"; \
	  start=$$(date +%s); \
	  LEVEL=$(LANE) BUILD_DIR=build/$(LANE) SDC_FILE=$(SDC_$(LANE)) CORNER=$$corner \
	    $(OPENROAD) flow/lib/views.tcl 2>&1 | tee build/$(LANE)/logs/views_$$corner.log; \
	  echo "== $(LANE) views $$corner done in $$(( $$(date +%s) - start )) s"; \
	done

include flow/handoff.mk
include flow/fast.mk


# Picture of the top at a stage
build/$(TOP)/%.png: build/$(TOP)/%.odb flow/lib/image.tcl flow/lib/image.py
	$(call stage,$(TOP),image,IMAGE_STAGE=$* $(OPENROAD) flow/lib/image.tcl)
	$(PYTHON_EXE) flow/lib/image.py build/$(TOP)/$*_shapes.txt $@ 2>&1 | tee -a build/$(TOP)/logs/image.log

# Hold the placed design to the floorplan and scan targets
check-floorplan: build/$(LEVEL)/placed.odb
	LEVEL=$(LEVEL) CHECK_DB=$< openroad -exit -no_init scripts/check_floorplan.tcl \
	  2>&1 | tee build/$(LEVEL)/logs/check_floorplan.log

# Hold the final database to the same targets, wires included
check-final: $(LEVEL_BUILD)/final.odb
	LEVEL=$(LEVEL) CHECK_DB=$< openroad -exit -no_init scripts/check_floorplan.tcl \
	  2>&1 | tee $(LEVEL_BUILD)/logs/check_final.log

# Find every planned spare cell of a level tied, unloaded and in place, and
# measure the distance from the registers to the spare groups
SPARE_DB ?= $(LEVEL_BUILD)/final.odb
check-spares: $(SPARE_DB)
	@mkdir -p $(LEVEL_BUILD)/logs
	LEVEL=$(LEVEL) CHECK_DB=$(SPARE_DB) SPARE_PLAN=$(LEVEL_BUILD)/spares_plan.txt openroad -exit -no_init \
	  scripts/check_spares.tcl 2>&1 | tee $(LEVEL_BUILD)/logs/check_spares.log

# Show the spare check refusing a lane with a spare moved, one used, one
# removed and one left free to repair
check-spares-case: build/$(LANE)/placed.odb tests/cases/broken_spares.tcl
	LEVEL=$(LANE) CASE_IN=$< CASE_OUT=build/$(LANE)/broken_spares.odb openroad -exit -no_init tests/cases/broken_spares.tcl
	if LEVEL=$(LANE) CHECK_DB=build/$(LANE)/broken_spares.odb SPARE_PLAN=build/$(LANE)/spares_plan.txt \
	    openroad -exit -no_init scripts/check_spares.tcl > build/$(LANE)/logs/check_spares_case.log 2>&1; then \
	  echo "FAIL: the spare check passed a broken lane"; exit 1; \
	fi
	for fault in 'spare_g00_inv1 moved' 'spare_g00_nand1 .*A is not tied' 'spare_g00_inv2 .*Y drives 1 pins' \
	    'spare_g01_flop1 is missing' 'spare_g02_buf1 has no dont_touch' 'spare_g01 is not complete' \
	    'largest distance .* bar 20.0 um'; do \
	  if ! grep -q "FAIL: $$fault" build/$(LANE)/logs/check_spares_case.log; then \
	    echo "FAIL: the spare check did not report '$$fault'"; exit 1; \
	  fi; \
	done
	echo "PASS: the spare check refused the moved, used, removed and unprotected spares and the group too far"

# Shift every scan chain of the final netlists in simulation
scan-shift: $(TOP_BUILD)/final.odb build/$(LANE)/final.odb
	tests/scan_shift/run.sh

# Show the scan shift refusing a chain with one flop bypassed
scan-shift-case: $(TOP_BUILD)/final.odb build/$(LANE)/final.odb
	tests/scan_shift/run.sh --case bypass

# Time the final netlists flat across the hierarchy, at the standard grade or,
# with FLAT_GRADE=fast, at the fast grade into its own folder
FLAT_GRADE ?=
flat-timing: $(TOP_BUILD)/final.odb build/$(LANE)/final.odb
	FLAT_GRADE=$(FLAT_GRADE) scripts/flat_timing.sh

# Show flat timing refusing a link clock 300 ps too fast
flat-timing-case: $(TOP_BUILD)/final.odb build/$(LANE)/final.odb
	if FLAT_OUT=$(CHECK_DIR)/flat_case FLAT_SDC_FUNC=tests/cases/flat_timing_tight_link.sdc scripts/flat_timing.sh; then \
	  echo "FAIL: flat timing passed a link clock of 700 ps"; exit 1; \
	else \
	  echo "PASS: flat timing refused a link clock of 700 ps"; \
	fi

# Power at the typical corner on the workload and over a Panel Replay
# interval, with the activity of the bench on the final netlists, at the
# standard grade or, with POWER_GRADE=fast, from the fast bench's copies at
# the fast grade into its own folder
POWER_GRADE ?= standard
replay-power: $(TOP_BUILD)/final.odb build/$(LANE)/final.odb $(if $(filter fast,$(POWER_GRADE)),$(FAST_COPIES))
	POWER_GRADE=$(POWER_GRADE) scripts/replay_power.sh

# Hold both levels to the targets that sign-off doesn't measure
check-targets: $(TOP_BUILD)/final.odb build/$(LANE)/final.odb
	openroad -exit -no_init scripts/check_targets.tcl

# Show the target check refusing an SLVT share above a limit lowered to 1 %
check-targets-case: $(TOP_BUILD)/final.odb build/$(LANE)/final.odb
	mkdir -p $(CHECK_DIR)
	if CHECK_SLVT_LIMIT=1 openroad -exit -no_init scripts/check_targets.tcl > $(CHECK_DIR)/check_targets_case.log 2>&1; then \
	  echo "FAIL: the target check passed an SLVT share above 1 %"; exit 1; \
	fi
	if ! grep 'FAIL: SLVT share of all levels .*, at most 1 %' $(CHECK_DIR)/check_targets_case.log; then \
	  echo "FAIL: the target check did not report the SLVT share of all levels"; exit 1; \
	fi
	echo "PASS: the target check refused an SLVT share above 1 %"

# Count the repair buffers of a level's final database by kind, and the nets
# that need them by routed length and layer
repair-nets: $(LEVEL_BUILD)/final.odb
	mkdir -p $(LEVEL_BUILD)/logs
	LEVEL=$(LEVEL) BUILD_DIR=$(LEVEL_BUILD) openroad -exit -no_init scripts/repair_nets.tcl \
	  2>&1 | tee $(LEVEL_BUILD)/logs/repair_nets.log

# Show the repair net count refusing a folder without a final database
repair-nets-case:
	mkdir -p $(CHECK_DIR)/repair_nets_case
	if LEVEL=$(TOP) BUILD_DIR=$(CHECK_DIR)/repair_nets_case openroad -exit -no_init scripts/repair_nets.tcl \
	    > $(CHECK_DIR)/repair_nets_case.log 2>&1; then \
	  echo "FAIL: the repair net count passed a folder without final.odb"; exit 1; \
	fi
	grep -q "FAIL: .*final.odb not found" $(CHECK_DIR)/repair_nets_case.log
	echo "PASS: the repair net count refused a folder without final.odb"

# Show the check refusing a top with a square outline, a turned macro, a
# macro off the M4 tracks and a wire in the keep-out, each by its own fault
check-floorplan-case: build/$(TOP)/global_place.odb tests/cases/wrong_outline.tcl
	mkdir -p build/$(TOP)/logs
	openroad -exit -no_init tests/cases/wrong_outline.tcl
	if LEVEL=$(TOP) CHECK_DB=build/$(TOP)/wrong_outline.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	    > build/$(TOP)/logs/check_floorplan_case.log 2>&1; then \
	  echo "FAIL: the check passed a wrong outline"; exit 1; \
	fi
	for fault in 'times taller than wide' 'turned R90' 'off the M4 tracks' 'keepout_wire wire'; do \
	  if ! grep -q "FAIL: .*$$fault" build/$(TOP)/logs/check_floorplan_case.log; then \
	    echo "FAIL: the check did not report '$$fault'"; exit 1; \
	  fi; \
	done
	echo "PASS: the check refused the wrong outline, the turned macro, the macro off its tracks and the wire in the keep-out"

# Continuous integration: the top through global placement and spare cells
# on the placed lane's abstract (ci-place, ci-floorplan-case)
include flow/ci.mk

# Continuous integration: sign-off's lock, design, bench, coverage and
# mutant checks, the own simulations, the flow through global placement and
# spare cells of the top, the floorplan and spare checks and sign-off's
# early checks, side by side on 14 cores (scripts/ci.sh)
ci:
	scripts/ci.sh

# Sign-off's constraint and tap checks on the placed level
early: build/$(LEVEL)/placed.odb
	signoff run signoff/$(LEVEL).toml --early build/$(LEVEL)/placed.odb

# Rebuild every level to GDS, sign off the lane and the top, and run the
# own checks (scripts/signoff.sh). It takes hours and runs outside CI.
signoff:
	NUM_THREADS=$(NUM_THREADS) scripts/signoff.sh

clean:
	rm -rf build/$(LEVEL)/stamps build/$(LEVEL)/logs build/$(LEVEL)/reports build/$(LEVEL)/views \
	  build/$(LEVEL)/*.odb build/$(LEVEL)/*.v build/$(LEVEL)/*.png build/$(LEVEL)/*.txt \
	  build/$(LEVEL)/abc.constr
