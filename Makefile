# GVRX build, test and sign-off

SHELL    := /bin/bash
BUILD    := build
CONFIG   := signoff/gvrx.toml
PYTHON   ?= python3
JOBS     ?= 8
PLATFORM := $(FLOW_HOME)/platforms/asap7
RTL      := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint cases bench mutants coverage model occ flow placed final early checks ci signoff clean

all: lint bench

# RTL lint, with the kit's memory models and cell models renamed to the SLVT flavour
$(BUILD)/lint/cells_sl.v: $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
	mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $@

lint: $(BUILD)/lint/cells_sl.v
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --top-module gvrx $(RTL) \
	  tb/macros/fakeregfile_32x46.v $(PLATFORM)/verilog/fakeram_32x46.v $(PLATFORM)/verilog/fakeram_256x128.v \
	  $(BUILD)/lint/cells_sl.v 2>&1 | tee $(BUILD)/lint/lint.log | grep -E '^%Error' && exit 1 || true
	@echo "lint: done, warnings in $(BUILD)/lint/lint.log"

# test cases from the reference model (committed; regenerate after a model change)
cases:
	$(PYTHON) model/gen_cases.py

# testbench on the RTL through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# protocol models (rumur), outside CI
model:
	bash model/murphi/run.sh

# clock controller simulation
occ:
	bash tests/occ/run.sh

# physical flow through detailed placement
flow placed:
	$(MAKE) -f flow/Makefile placed THREADS=$(JOBS)
	$(MAKE) -f flow/Makefile check

# clock trees, routing, ECO, GDS and views
final:
	$(MAKE) -f flow/Makefile -f flow/backend.mk final THREADS=$(JOBS)

# whole sign-off, then the own checks on the final layout
# Every check runs even when an earlier one fails, and the target fails at the end if any did.
OWN_MISSES := $(BUILD)/signoff/own_misses
signoff: final
	mkdir -p $(BUILD)/signoff
	rm -f $(OWN_MISSES)
	signoff run $(CONFIG) -j $(JOBS) || echo "signoff run" >> $(OWN_MISSES)
	$(PYTHON) scripts/scan_shift.py --netlist $(BUILD)/flow/final.v --chains $(BUILD)/flow/scan_chains.txt \
	  --work $(BUILD)/scan_shift || echo "scan_shift" >> $(OWN_MISSES)
	$(PYTHON) scripts/reset_xsim.py || echo "reset_xsim" >> $(OWN_MISSES)
	$(PYTHON) scripts/latency_check.py || echo "latency_check" >> $(OWN_MISSES)
	$(PYTHON) scripts/peak_rate.py || echo "peak_rate" >> $(OWN_MISSES)
	bash tests/occ/run.sh || echo "occ" >> $(OWN_MISSES)
	openroad -python -no_init -exit scripts/check_design.py $(BUILD)/flow/final.odb \
	  --chains $(BUILD)/flow/scan_chains.txt || echo "check_design" >> $(OWN_MISSES)
	CLOCK_DB=$(BUILD)/flow/final.odb CLOCK_SPEF=$(BUILD)/flow/final.spef \
	  openroad -no_init -exit scripts/clock_report.tcl || echo "clock_report" >> $(OWN_MISSES)
	openroad -no_init -exit -threads 1 scripts/scan_enable_timing.tcl || echo "scan_enable_timing" >> $(OWN_MISSES)
	@if [ -s $(OWN_MISSES) ]; then echo "make signoff: FAIL in $$(paste -sd, $(OWN_MISSES))"; exit 1; fi
	@echo "make signoff: sign-off and own checks passed"

# constraints and taps on the placed database
early: placed
	signoff run $(CONFIG) --early $(BUILD)/flow/placed.odb --out $(BUILD)/signoff/early

# own checks that run on the RTL
checks:
	$(PYTHON) scripts/reset_xsim.py
	$(PYTHON) scripts/latency_check.py
	$(PYTHON) scripts/peak_rate.py
	bash tests/occ/run.sh

# continuous integration: the RTL checks, the flow through placement and the early sign-off
ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff/ci
	$(MAKE) early
	$(MAKE) checks

clean:
	rm -rf $(BUILD)/*
