# Metal-only ECO on the released top

# The released RTL, testbench and flow stay as they are. The ECO's RTL and
# testbench changes are patches in eco/, applied to a copy under build/eco,
# and its layout is made from the released final top by reconnecting
# released gates and spare cells on the lower metals.
ECO := $(TOP)_eco
ECO_BUILD := build/$(ECO)
ECO_SRC := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# Routing layers of the fix, and the masks it may change
ECO_BOTTOM_LAYER := M2
ECO_TOP_LAYER := M4
ECO_MAY_CHANGE := M1,V1,M2,V2,M3,V3,M4

.PHONY: eco-sources eco-synth eco-plan eco-route eco-final eco-gds eco-image

eco-sources: $(ECO_SRC)/applied.txt
eco-synth: $(ECO_BUILD)/synth.v
eco-plan: $(ECO_BUILD)/plan.tcl
eco-route: $(ECO_BUILD)/routed.odb
eco-final: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds
eco-image: $(ECO_BUILD)/final.png

# Copy the sources and apply the patches
$(ECO_SRC)/stamps/sources.sha256: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(call digest,patch $(ECO_PATCHES))

$(ECO_SRC)/applied.txt: $(ECO_SRC)/stamps/sources.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$file; \
	done > $@.new
	cd $(ECO_SRC) && sha256sum rtl/*.sv tb/*.sv model/*.sv >> applied.txt.new
	mv $@.new $@

# Sum the patched RTL alone, so that a testbench change does not
# synthesize again
$(ECO_SRC)/rtl.sha256: $(ECO_SRC)/applied.txt
	cd $(ECO_SRC) && sha256sum $(patsubst $(ECO_SRC)/%,%,$(ECO_RTL_FILES)) > rtl.sha256.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesize the patched RTL with the released synthesis script
$(ECO_BUILD)/stamps/synth.sha256: $(ECO_SRC)/rtl.sha256 flow/lib/synth.tcl flow/lib/libraries.tcl \
    flow/$(TOP)/setup.tcl FORCE
	$(call digest,$(TOOL_VERSIONS) $(ECO_RTL_FILES))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/stamps/synth.sha256
	@mkdir -p $(ECO_BUILD)/logs
	@echo "== $(ECO) synth"
	@start=$$(date +%s); \
	LEVEL=$(TOP) BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/lib/synth.tcl \
	  2>&1 | tee $(ECO_BUILD)/logs/synth.log; \
	echo "== $(ECO) synth done in $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/logs/synth.log

# Find the flag gates in both netlists and the pins to reconnect
ECO_LIBERTY = $(shell FLOW_HOME=$(FLOW_HOME) tclsh <<< 'source flow/lib/libraries.tcl; puts [cell_liberty SS]')

$(ECO_BUILD)/stamps/plan.sha256: build/$(TOP)/final.odb $(ECO_BUILD)/synth.v flow/lib/eco_plan.py \
    flow/lib/libraries.tcl FORCE
	$(call digest,$(TOOL_VERSIONS))

$(ECO_BUILD)/plan.tcl: $(ECO_BUILD)/stamps/plan.sha256
	@mkdir -p $(ECO_BUILD)/logs
	@echo "== $(ECO) plan"
	python3 flow/lib/eco_plan.py --released build/$(TOP)/final.v --patched $(ECO_BUILD)/synth.v \
	  --plan $@ --report $(ECO_BUILD)/plan_report.txt $(ECO_LIBERTY) 2>&1 | tee $(ECO_BUILD)/logs/plan.log

# Run one session of the ECO in its own build folder
define eco_session
	@mkdir -p $(ECO_BUILD)/logs
	@echo "== $(ECO) $(1)"
	@start=$$(date +%s); \
	LEVEL=$(TOP) BUILD_DIR=$(ECO_BUILD) SDC_FILE=$(SDC_$(TOP)) ECO_START=build/$(TOP)/final.odb \
	  ECO_PLAN=$(ECO_BUILD)/plan.tcl ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	  $(OPENROAD) flow/lib/$(1).tcl 2>&1 | tee $(ECO_BUILD)/logs/$(1).log; \
	echo "== $(ECO) $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/logs/$(1).log
endef

# Reconnect the gates and spares in the released database, route the
# changed nets in a scratch database that holds every other wire as an
# obstruction, and copy their wiring back
$(ECO_BUILD)/stamps/routed.sha256: build/$(TOP)/final.odb $(ECO_BUILD)/plan.tcl $(LIBRARY) \
    flow/lib/eco_metal.tcl flow/lib/eco_route.tcl flow/lib/eco_splice.tcl flow/$(TOP)/setup.tcl \
    $(BLOCK_VIEWS_$(TOP)) FORCE
	$(call digest,$(TOOL_VERSIONS) $(ECO_BOTTOM_LAYER) $(ECO_TOP_LAYER))

$(ECO_BUILD)/routed.odb: $(ECO_BUILD)/stamps/routed.sha256
	$(call eco_session,eco_metal)
	$(call eco_session,eco_route)
	$(call eco_session,eco_splice)

# Write the hand-off files, extract and time every mode, with no fill,
# repair or placement step
$(ECO_BUILD)/stamps/final.sha256: $(ECO_BUILD)/routed.odb build/$(TOP)/scan_chains.txt build/$(TOP)/spares_plan.txt \
    $(SDC_MODES_$(TOP)) $(LIBRARY) flow/lib/eco_final.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl \
    $(BLOCK_VIEWS_$(TOP)) FORCE
	$(call digest,$(TOOL_VERSIONS))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/stamps/final.sha256
	cp build/$(TOP)/scan_chains.txt build/$(TOP)/spares_plan.txt $(ECO_BUILD)/
	$(call eco_session,eco_final)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(GDS_BLOCKS_$(TOP))
	@mkdir -p $(ECO_BUILD)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_DIR)/KLayout/asap7.lyt --output $(ECO_BUILD)/klayout.lyt \
	  --lef-files $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(GDS_LEFS_$(TOP)) \
	  --reference-dir $(ECO_BUILD)
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_BUILD)/final.def \
	  -rd in_files="$(CELL_GDS) $(GDS_BLOCKS_$(TOP))" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_BUILD)/logs/gds.log

# Picture of the ECO's final top
$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.odb flow/lib/image.tcl flow/lib/image.py
	@mkdir -p $(ECO_BUILD)/logs
	LEVEL=$(TOP) BUILD_DIR=$(ECO_BUILD) IMAGE_STAGE=final $(OPENROAD) flow/lib/image.tcl \
	  2>&1 | tee $(ECO_BUILD)/logs/image.log
	$(PYTHON_EXE) flow/lib/image.py $(ECO_BUILD)/final_shapes.txt $@ 2>&1 | tee -a $(ECO_BUILD)/logs/image.log

# Hold the ECO's spares to the plan: the ones it used drive what it lists,
# and every other one stays tied, unloaded and in place
.PHONY: check-eco-spares
check-eco-spares: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_BUILD)/logs
	LEVEL=$(TOP) CHECK_DB=$< SPARE_PLAN=$(ECO_BUILD)/spares_plan.txt SPARES_USED=$(ECO_BUILD)/eco_spares.txt \
	  openroad -exit -no_init scripts/check_spares.tcl 2>&1 | tee $(ECO_BUILD)/logs/check_spares.log

# Show the spare check refusing the ECO's database against a used-spare list
# that names another spare for the first new net
.PHONY: check-eco-spares-case
check-eco-spares-case: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_BUILD)/cases $(ECO_BUILD)/logs
	awk '/^#/ {print; next} !done {$$1 = ($$1 ~ /inv1$$/ ? substr($$1, 1, length($$1) - 1) "2" : substr($$1, 1, length($$1) - 1) "1"); done = 1} {print}' \
	  $(ECO_BUILD)/eco_spares.txt > $(ECO_BUILD)/cases/wrong_spares.txt
	if LEVEL=$(TOP) CHECK_DB=$< SPARE_PLAN=$(ECO_BUILD)/spares_plan.txt SPARES_USED=$(ECO_BUILD)/cases/wrong_spares.txt \
	    openroad -exit -no_init scripts/check_spares.tcl > $(ECO_BUILD)/logs/check_spares_case.log 2>&1; then \
	  echo "FAIL: the spare check passed a wrong list of used spares"; exit 1; \
	fi
	grep -E 'FAIL: .* (is not on|drives)' $(ECO_BUILD)/logs/check_spares_case.log
	echo "PASS: the spare check refuses a wrong list of used spares"
