# Masks of the metal-only ECO

# A metal-only ECO keeps the base layers and upper metals of the release,
# so every layer outside ECO_MAY_CHANGE must match the release's GDS.
ECO_BUILD ?= build/$(TOP)_eco
ECO_MAY_CHANGE ?= M1,V1,M2,V2,M3,V3,M4
ECO_RELEASE_GDS ?= build/$(TOP)/final.gds
ECO_GDS ?= $(ECO_BUILD)/final.gds
ECO_CASES = $(ECO_BUILD)/cases
COMPARE_GDS = $(PYTHON_EXE) scripts/compare_gds_layers.py --top $(TOP) --may-change $(ECO_MAY_CHANGE)

.PHONY: check-eco-layers check-eco-layers-case

# List the masks that the ECO changes
check-eco-layers: $(ECO_RELEASE_GDS) $(ECO_GDS) scripts/compare_gds_layers.py
	@mkdir -p $(ECO_BUILD)/logs
	$(COMPARE_GDS) --before $(ECO_RELEASE_GDS) --after $(ECO_GDS) --report $(ECO_BUILD)/eco_layers.txt \
	  2>&1 | tee $(ECO_BUILD)/logs/check_eco_layers.log

# Show the comparison refusing a release copy with one cell moved by four
# sites and one with an M6 rectangle added
check-eco-layers-case: $(ECO_RELEASE_GDS) scripts/compare_gds_layers.py tests/cases/moved_cell_gds.py
	@mkdir -p $(ECO_CASES)
	$(PYTHON_EXE) tests/cases/moved_cell_gds.py --input $(ECO_RELEASE_GDS) --output $(ECO_CASES)/moved_cell.gds \
	  --top $(TOP) --sites 4 2>&1 | tee $(ECO_CASES)/moved_cell_gds.log
	if $(COMPARE_GDS) --before $(ECO_RELEASE_GDS) --after $(ECO_CASES)/moved_cell.gds \
	    --report $(ECO_CASES)/moved_cell.txt 2>&1 | tee $(ECO_CASES)/moved_cell.log; then \
	  echo "FAIL: the comparison passed a moved cell"; exit 1; \
	fi
	for fault in 'mask fin differs' 'mask GATE differs' 'mask Active differs'; do \
	  if ! grep -q "FAIL: $$fault" $(ECO_CASES)/moved_cell.log; then \
	    echo "FAIL: the comparison did not report '$$fault' for the moved cell"; exit 1; \
	  fi; \
	done
	$(PYTHON_EXE) tests/cases/moved_cell_gds.py --input $(ECO_RELEASE_GDS) --output $(ECO_CASES)/added_m6.gds \
	  --top $(TOP) --add-shape 60/0 2>&1 | tee $(ECO_CASES)/added_m6_gds.log
	if $(COMPARE_GDS) --before $(ECO_RELEASE_GDS) --after $(ECO_CASES)/added_m6.gds \
	    --report $(ECO_CASES)/added_m6.txt 2>&1 | tee $(ECO_CASES)/added_m6.log; then \
	  echo "FAIL: the comparison passed an added M6 shape"; exit 1; \
	fi
	if ! grep -q "^masks changed: M6$$" $(ECO_CASES)/added_m6.log || \
	    ! grep -q "FAIL: mask M6 differs" $(ECO_CASES)/added_m6.log; then \
	  echo "FAIL: the comparison did not report M6 alone for the added shape"; exit 1; \
	fi
	rm -f $(ECO_CASES)/moved_cell.gds $(ECO_CASES)/added_m6.gds
	echo "PASS: the comparison refused the moved cell and the added M6 shape"
