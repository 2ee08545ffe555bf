# Functional ECO on the released top

# The ECO keeps the released RTL, testbench and flow as they are. Its RTL and
# testbench changes are patches in eco/, applied to a copy under build/eco,
# and its layout is made from the released final database by flow/lib/eco_function.tcl.
ECO := $(TOP)_eco
ECO_SRC := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SRC)/applied.txt
eco-synth: build/$(ECO)/synth.v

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
build/$(ECO)/stamps/synth.sha256: $(ECO_SRC)/rtl.sha256 flow/lib/synth.tcl flow/lib/libraries.tcl \
    flow/$(TOP)/setup.tcl FORCE
	$(call digest,$(TOOL_VERSIONS) $(ECO_RTL_FILES))

build/$(ECO)/synth.v: build/$(ECO)/stamps/synth.sha256
	@mkdir -p build/$(ECO)/logs
	@echo "== $(ECO) synth"
	@start=$$(date +%s); \
	LEVEL=$(TOP) BUILD_DIR=build/$(ECO) RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/lib/synth.tcl \
	  2>&1 | tee build/$(ECO)/logs/synth.log; \
	echo "== $(ECO) synth done in $$(( $$(date +%s) - start )) s" | tee -a build/$(ECO)/logs/synth.log

# Compare the released and patched netlists and list the cones to take
ECO_LIBERTY = $(shell FLOW_HOME=$(FLOW_HOME) tclsh <<< 'source flow/lib/libraries.tcl; puts [cell_liberty SS]')

build/$(ECO)/stamps/cones.sha256: build/$(TOP)/synth.v build/$(TOP)/final.v build/$(ECO)/synth.v flow/lib/eco_netlist.tcl \
    flow/lib/eco_cones.py flow/lib/libraries.tcl flow/$(TOP)/setup.tcl $(BLOCK_VIEWS_$(TOP)) FORCE
	$(call digest,$(TOOL_VERSIONS))

build/$(ECO)/cones/plan.tcl: build/$(ECO)/stamps/cones.sha256
	@mkdir -p build/$(ECO)/cones build/$(ECO)/logs
	@echo "== $(ECO) cones"
	LEVEL=$(TOP) ECO_NETLIST=build/$(TOP)/synth.v ECO_JSON=build/$(ECO)/cones/released.json \
	  yosys -q -c flow/lib/eco_netlist.tcl > build/$(ECO)/logs/cones_released.log 2>&1
	LEVEL=$(TOP) ECO_NETLIST=build/$(ECO)/synth.v ECO_JSON=build/$(ECO)/cones/patched.json \
	  yosys -q -c flow/lib/eco_netlist.tcl > build/$(ECO)/logs/cones_patched.log 2>&1
	python3 flow/lib/eco_cones.py build/$(ECO)/cones/released.json build/$(ECO)/cones/patched.json build/$(TOP)/final.v \
	  $@ $(ECO_LIBERTY) 2>&1 | tee build/$(ECO)/logs/cones.log

# Run one stage of the ECO in its own build folder
define eco_stage
	@mkdir -p build/$(ECO)/logs
	@echo "== $(ECO) $(1)"
	@start=$$(date +%s); \
	LEVEL=$(TOP) BUILD_DIR=build/$(ECO) SDC_FILE=$(SDC_$(TOP)) ECO_START=build/$(TOP)/final.odb \
	  ECO_PLAN=build/$(ECO)/cones/plan.tcl ECO_CHAINS_IN=build/$(TOP)/scan_chains.txt \
	  $(OPENROAD) flow/lib/$(1).tcl 2>&1 | tee build/$(ECO)/logs/$(1).log; \
	echo "== $(ECO) $(1) done in $$(( $$(date +%s) - start )) s" | tee -a build/$(ECO)/logs/$(1).log
endef

.PHONY: eco-route eco-final eco-gds

eco-route: build/$(ECO)/routed.odb
eco-final: build/$(ECO)/final.odb
eco-gds: build/$(ECO)/final.gds

# Take the cones into the released database, place, clock, stitch and route them
build/$(ECO)/stamps/routed.sha256: build/$(TOP)/final.odb build/$(TOP)/scan_chains.txt build/$(ECO)/cones/plan.tcl \
    $(LIBRARY) flow/lib/eco_function.tcl flow/$(TOP)/setup.tcl $(BLOCK_VIEWS_$(TOP)) FORCE
	$(call digest,$(TOOL_VERSIONS))

build/$(ECO)/routed.odb: build/$(ECO)/stamps/routed.sha256
	$(call eco_stage,eco_function)

# Repair what misses on the extracted wires, then fill and write the views,
# with the released flow's own stages
build/$(ECO)/stamps/routed_eco.sha256: build/$(ECO)/routed.odb $(SDC_MODES_$(TOP)) $(LIBRARY) flow/lib/route_eco.tcl \
    flow/lib/extract.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl $(BLOCK_VIEWS_$(TOP)) FORCE
	$(call digest,$(TOOL_VERSIONS))

build/$(ECO)/routed_eco.odb: build/$(ECO)/stamps/routed_eco.sha256
	$(call eco_stage,route_eco)

build/$(ECO)/stamps/final.sha256: build/$(ECO)/routed_eco.odb $(SDC_MODES_$(TOP)) $(LIBRARY) flow/lib/final.tcl \
    flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl $(BLOCK_VIEWS_$(TOP)) FORCE
	$(call digest,$(TOOL_VERSIONS))

build/$(ECO)/final.odb: build/$(ECO)/stamps/final.sha256
	$(call eco_stage,final)

build/$(ECO)/final.gds: build/$(ECO)/final.odb $(GDS_BLOCKS_$(TOP))
	@mkdir -p build/$(ECO)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_DIR)/KLayout/asap7.lyt --output build/$(ECO)/klayout.lyt \
	  --lef-files $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(GDS_LEFS_$(TOP)) \
	  --reference-dir build/$(ECO)
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=build/$(ECO)/final.def \
	  -rd in_files="$(CELL_GDS) $(GDS_BLOCKS_$(TOP))" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=build/$(ECO)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$(ECO)/logs/gds.log

# Picture of the ECO's final top
.PHONY: eco-image
eco-image: build/$(ECO)/final.png

build/$(ECO)/final.png: build/$(ECO)/final.odb flow/lib/image.tcl flow/lib/image.py
	@mkdir -p build/$(ECO)/logs
	LEVEL=$(TOP) BUILD_DIR=build/$(ECO) IMAGE_STAGE=final $(OPENROAD) flow/lib/image.tcl \
	  2>&1 | tee build/$(ECO)/logs/image.log
	$(PYTHON_EXE) flow/lib/image.py build/$(ECO)/final_shapes.txt $@ 2>&1 | tee -a build/$(ECO)/logs/image.log
