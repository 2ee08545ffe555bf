# Hand-off views for chip integration

HANDOFF_DIR := build/handoff
HANDOFF_MODES_$(TOP) := func shift mbist
HANDOFF_MODES_$(LANE) := func shift
# Modes with their own constraints at the fast grade. Shift runs at its own
# clock, so its constraints serve both grades.
HANDOFF_FAST_MODES_$(TOP) := func mbist
HANDOFF_FAST_MODES_$(LANE) :=

# Timing models of the modes whose arcs differ. The mbist mode differs from
# func only in the constant on mbist_en, which its synchronizer stops, so its
# model is the functional one.
HANDOFF_MODEL_MODES := func shift
HANDOFF_DERATES_$(TOP) := 5% on cells and wires, 10% on the SRAM macros
HANDOFF_DERATES_$(LANE) := 5% on cells and wires

# The top's views come from TOP_BUILD, which may be an ECO's build folder.
HANDOFF_BUILD_$(TOP) = $(TOP_BUILD)
HANDOFF_BUILD_$(LANE) = build/$(LANE)

handoff: $(HANDOFF_DIR)/$(TOP)/README.txt $(HANDOFF_DIR)/$(LANE)/README.txt

define handoff_stamp
$(HANDOFF_DIR)/stamps/$(1).sha256: $(HANDOFF_BUILD_$(1))/final.odb $(HANDOFF_BUILD_$(1))/final.gds \
    $(wildcard constraints/$(1).*.sdc constraints/$(1)_fast.*.sdc) $(LIBRARY) flow/lib/handoff.tcl flow/$(1)/setup.tcl \
    flow/$(1)/clock.tcl $(BLOCK_VIEWS_$(1)) FORCE
	$$(call digest,$$(TOOL_VERSIONS) $$(shell sha256sum $(HANDOFF_BUILD_$(1))/final.spef 2>/dev/null))
endef

$(foreach level,$(TOP) $(LANE),$(eval $(call handoff_stamp,$(level))))

# Run one session of a level for a mode and a corner, or for the mode's
# constraints with every corner when the corner is empty. The fourth
# argument, _fast, takes the fast grade's constraints.
define handoff_session
echo "== $(1)$(4) handoff $(2) $(or $(3),constraints)"; \
start=$$(date +%s); \
LEVEL=$(1) BUILD_DIR=$(HANDOFF_BUILD_$(1)) SDC_FILE=constraints/$(1)$(4).$(2).sdc MODE=$(2) CORNER=$(3) \
  HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) flow/lib/handoff.tcl \
  2>&1 | tee $(HANDOFF_DIR)/logs/$(1)$(4)_$(2)_$(or $(3),constraints).log; \
echo "== $(1)$(4) handoff $(2) $(or $(3),constraints) done in $$(( $$(date +%s) - start )) s"
endef

# Copy a view that the flow wrote from the final database, with its origin
define handoff_copy
test -s $(2) || { echo "ERROR: $(2) is missing or empty"; exit 1; }; \
cp $(2) $(HANDOFF_DIR)/$(1)/$(3); \
printf '%s\t%s\n' $(3) "$(4)" >> $(HANDOFF_DIR)/logs/$(1).files
endef

comma := ,

# Views of a level, each written afresh, then the listing
$(HANDOFF_DIR)/%/README.txt: $(HANDOFF_DIR)/stamps/%.sha256
	@rm -rf $(HANDOFF_DIR)/$*
	@mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs
	@: > $(HANDOFF_DIR)/logs/$*.files
	@begin=$$(date +%s); \
	$(call handoff_copy,$*,$(HANDOFF_BUILD_$*)/final.gds,$*.gds,klayout $$(klayout -v | cut -d' ' -f2): def2stream.py on final.def (make $(HANDOFF_BUILD_$*)/final.gds)$(comma) copied); \
	$(call handoff_copy,$*,$(HANDOFF_BUILD_$*)/final.spef,$*.spef,openroad $$(openroad -version | tr -d " "): extract_parasitics -ext_model_file rcx_patterns.rules and write_spef (flow/lib/final.tcl)$(comma) copied); \
	for mode in $(HANDOFF_MODES_$*); do \
	  $(call handoff_session,$*,$${mode},); \
	done; \
	for mode in $(HANDOFF_FAST_MODES_$*); do \
	  $(call handoff_session,$*,$${mode},,_fast); \
	done; \
	for mode in $(HANDOFF_MODEL_MODES); do \
	  for corner in $(CORNERS); do \
	    $(call handoff_session,$*,$${mode},$${corner}); \
	  done; \
	done; \
	echo "== $* handoff done in $$(( $$(date +%s) - begin )) s"
	@$(call handoff_listing,$*) > $@.new
	@mv $@.new $@
	@cat $@

# Listing of a level's folder: source, commit, date, and each file with its
# size and the command that wrote it
define handoff_listing
dirty=$$(git status --porcelain | wc -l); \
if [ "$$dirty" -eq 0 ]; then tree="clean tree"; else tree="dirty tree, $$dirty files changed or untracked"; fi; \
{ \
  echo "Hand-off views of $(1)"; \
  echo; \
  echo "Source database: $(HANDOFF_BUILD_$(1))/final.odb"; \
  echo "Database sha256: $$(sha256sum $(HANDOFF_BUILD_$(1))/final.odb | cut -d' ' -f1)"; \
  echo "Commit: $$(git rev-parse HEAD) ($$tree)"; \
  echo "Written: $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
  echo; \
  echo "One SPEF serves SS, TT and FF, because the kit's extraction rules"; \
  echo "(rcx_patterns.rules) hold a single typical process corner."; \
  echo "Each timing model comes from a session with its corner alone, on the"; \
  echo "routed level and its SPEF, with the clock ports undriven. Note that"; \
  echo "write_timing_model leaves out set_timing_derate, so the arcs and checks"; \
  echo "carry no on-chip variation (the constraints add $(HANDOFF_DERATES_$(1)))."; \
  echo "Each arc is a single value at one input slew (the BUFx4 drive on data"; \
  echo "inputs, an ideal edge on the clocks)."; \
  $(if $(filter mbist,$(HANDOFF_MODES_$(1))),echo "The mbist mode uses the func models: it differs only in holding mbist_en"; \
  echo "high$(comma) and the BIST port's synchronizer stops that constant.";) \
  echo "Each SDC is its mode's constraints as read on the final database and"; \
  echo "written back by write_sdc, so no project procedure is left in it."; \
  $(if $(HANDOFF_FAST_MODES_$(1)),echo "The layout is signed off at two grades$(comma) which differ only in the pixel"; \
  echo "clock. $(1).MODE.sdc holds a mode's constraints at the standard grade$(comma)"; \
  echo "and $(1)_fast.MODE.sdc at the fast grade."; \
  $(foreach mode,$(filter-out $(HANDOFF_FAST_MODES_$(1)),$(HANDOFF_MODES_$(1))),echo "$(1).$(mode).sdc serves both grades$(comma) because the $(mode) mode's clocks are the"; \
  echo "same at both.";) \
  echo "The timing models come from the standard grade's constraints and serve"; \
  echo "both grades$(comma) because the pixel period enters none of their arcs.";) \
  echo; \
  printf '%-28s %10s  %s\n' File Bytes "Written by"; \
  while IFS=$$'\t' read -r file command; do \
    size=$$(stat -c %s $(HANDOFF_DIR)/$(1)/$$file); \
    test "$$size" -gt 0 || { echo "ERROR: $(HANDOFF_DIR)/$(1)/$$file is empty" >&2; exit 1; }; \
    printf '%-28s %10s  %s\n' "$$file" "$$size" "$$command"; \
  done < $(HANDOFF_DIR)/logs/$(1).files; \
  echo; \
  echo "sha256"; \
  cd $(HANDOFF_DIR)/$(1) && sha256sum $$(cut -f1 ../logs/$(1).files); \
}
endef

# Figures for chip integration. The lane goes first, since the top's chains
# run through the lanes.
integration-figures: $(HANDOFF_BUILD_$(TOP))/final.odb $(HANDOFF_BUILD_$(LANE))/final.odb
	@rm -rf $(HANDOFF_DIR)/figures $(HANDOFF_DIR)/integration_figures.txt
	@mkdir -p $(HANDOFF_DIR)/figures $(HANDOFF_DIR)/logs
	for entry in $(LANE):$(HANDOFF_BUILD_$(LANE)) $(TOP):$(HANDOFF_BUILD_$(TOP)); do \
	  level=$${entry%%:*}; \
	  echo "== $$level integration figures"; \
	  LEVEL=$$level BUILD_DIR=$${entry#*:} FIGURES_DIR=$(HANDOFF_DIR)/figures \
	    $(OPENROAD) scripts/integration_figures.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/figures_$$level.log; \
	done
	@{ \
	  echo "Integration figures of $(TOP) and $(LANE)"; \
	  echo "From $(HANDOFF_BUILD_$(TOP))/final.odb and $(HANDOFF_BUILD_$(LANE))/final.odb at commit $$(git rev-parse HEAD), $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  cat $(HANDOFF_DIR)/figures/$(TOP).txt $(HANDOFF_DIR)/figures/$(LANE).txt; \
	} > $(HANDOFF_DIR)/integration_figures.txt.new
	@mv $(HANDOFF_DIR)/integration_figures.txt.new $(HANDOFF_DIR)/integration_figures.txt
	@echo "Wrote $(HANDOFF_DIR)/integration_figures.txt"
