# Fast grade testbench copies

FAST_DIR := build/fast
FAST_COPIES := $(FAST_DIR)/tb/$(TOP)_tb.sv $(FAST_DIR)/model/dprx_model_pkg.sv
FAST_CASES := $(FAST_DIR)/cases

.PHONY: fast-bench fast-bench-case

fast-bench: $(FAST_COPIES)

# Sum the testbench, the model and the script
$(FAST_DIR)/stamps/copies.sha256: $(wildcard tb/*.sv model/*.sv) scripts/fast_bench.py FORCE
	$(call digest,fast_bench)

# Write both copies, then touch them. The script leaves a copy alone when
# its text is unchanged, and make would otherwise run it every time.
$(FAST_COPIES) &: $(FAST_DIR)/stamps/copies.sha256
	python3 scripts/fast_bench.py --root . --out $(FAST_DIR)
	touch $(FAST_COPIES)

# Show the script refusing a testbench with PIX_PERIOD_NS set twice and one
# without it, and writing no copy for either
fast-bench-case: scripts/fast_bench.py tests/cases/fast_bench_period_twice.sed \
    tests/cases/fast_bench_period_missing.sed
	for fault in twice:2 missing:0; do \
	  name=$${fault%:*}; \
	  found=$${fault#*:}; \
	  root=$(FAST_CASES)/$$name; \
	  rm -rf $$root; \
	  mkdir -p $$root/tb $$root/model; \
	  sed -f tests/cases/fast_bench_period_$$name.sed tb/$(TOP)_tb.sv > $$root/tb/$(TOP)_tb.sv; \
	  cp model/dprx_model_pkg.sv $$root/model/; \
	  if python3 scripts/fast_bench.py --root $$root --out $$root/out > $$root/fast_bench.log 2>&1; then \
	    echo "FAIL: fast_bench.py passed a testbench with PIX_PERIOD_NS $$name"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL: .*PIX_PERIOD_NS = 0.9567;' found $$found times" $$root/fast_bench.log; then \
	    echo "FAIL: fast_bench.py did not report PIX_PERIOD_NS found $$found times"; exit 1; \
	  fi; \
	  if [ -e $$root/out ]; then \
	    echo "FAIL: fast_bench.py wrote copies for a testbench with PIX_PERIOD_NS $$name"; exit 1; \
	  fi; \
	  grep '^FAIL' $$root/fast_bench.log; \
	done
	echo "PASS: fast_bench.py refused PIX_PERIOD_NS twice and missing, and wrote no copy"
