# Top-level testbench (Verilator) and the four-state reset check (Icarus)

BENCH_BUILD ?= build/bench
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 1.111
# Ways a set. The banks take BANK_WAYS from the package, not the top's WAYS, so another value builds from a copy
# of the package set to it. Only the bad_commits run suits another value (BENCH_RUNS=test=bad_commits,seed=11), and
# such a build needs a BENCH_BUILD of its own. Sign-off takes at most 12 bench runs, so that run also holds the
# early commit rounds.
BENCH_WAYS ?= 4
BENCH_PKG := $(if $(filter 4,$(BENCH_WAYS)),rtl/sq_pkg.sv,$(BENCH_BUILD)/sq_pkg.sv)
BENCH_DESIGN ?= $(BENCH_PKG) $(filter-out rtl/sq_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                $(sort $(wildcard sim/*.v)) $(sort $(wildcard sim/cells/*.v))
BENCH_TB := tb/sq_ref_model.sv tb/tobol_sq_tb.sv
BENCH_BIN := $(BENCH_BUILD)/obj/Vtobol_sq_tb

# One entry per run; commas stand for the spaces between plusargs
BENCH_RUNS ?= test=workload \
              test=random,seed=1 \
              test=random,seed=2 \
              test=flush,seed=3 \
              test=order,seed=4 \
              test=visibility,seed=5 \
              test=parity,seed=6 \
              test=reset_traffic,seed=7 \
              test=reset_min,start=both,seed=8,verilator+rand+reset+2,verilator+seed+8 \
              test=reset_min,start=core,seed=9,verilator+rand+reset+2,verilator+seed+9 \
              test=reset_min,start=hclk,seed=10,verilator+rand+reset+2,verilator+seed+10 \
              test=bad_commits,seed=11

.PHONY: bench xprop

$(BENCH_BUILD)/sq_pkg.sv: rtl/sq_pkg.sv
	@mkdir -p $(BENCH_BUILD)
	sed 's/localparam int BANK_WAYS = [0-9]*;/localparam int BANK_WAYS = $(BENCH_WAYS);/' $< > $@
	grep -q 'localparam int BANK_WAYS = $(BENCH_WAYS);' $@

$(BENCH_BIN): $(BENCH_DESIGN) $(BENCH_TB)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(BENCH_JOBS) --top-module tobol_sq_tb -Mdir $(BENCH_BUILD)/obj -o Vtobol_sq_tb \
	  $(BENCH_DESIGN) $(BENCH_TB) > $(BENCH_BUILD)/build.log 2>&1 || (tail -40 $(BENCH_BUILD)/build.log; exit 1)

# A run passes when its last own line is BENCH PASS and nothing failed; Verilator's trailer lines start with "- "
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_BUILD)/logs
	@failed=0; total_start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(BENCH_BUILD)/logs/$$(echo $$run | tr '=+' '-_').log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BIN) $$args > $$log 2>&1; status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || \
	     grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '%Fatal' $$log; then \
	    failed=$$((failed + 1)); result=FAIL; \
	  else \
	    result=PASS; \
	  fi; \
	  printf '%-90s %s %6d ms\n' "$$args" $$result $$ms; \
	  grep -e '^FIGURE' -e '^BENCH ERROR' $$log | head -12 | sed 's/^/    /'; \
	done; \
	echo "bench: $$failed failed, $$(( ($$(date +%s%N) - total_start) / 1000000 )) ms in all"; \
	test $$failed -eq 0

# XPROP_ARGS=+skip_reset shows the check failing
xprop:
	@mkdir -p $(BENCH_BUILD)/xprop
	iverilog -g2012 -o $(BENCH_BUILD)/xprop/xprop.vvp -s xprop_tb \
	  $(BENCH_DESIGN) tests/xprop/xprop_tb.sv > $(BENCH_BUILD)/xprop/build.log 2>&1 || \
	  (tail -40 $(BENCH_BUILD)/xprop/build.log; exit 1)
	vvp -n $(BENCH_BUILD)/xprop/xprop.vvp $(XPROP_ARGS) > $(BENCH_BUILD)/xprop/run.log 2>&1; \
	  grep '^XPROP' $(BENCH_BUILD)/xprop/run.log | tail -12; \
	  grep -q '^XPROP PASS' $(BENCH_BUILD)/xprop/run.log && ! grep -q '^XPROP FAIL' $(BENCH_BUILD)/xprop/run.log
