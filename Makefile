# GVRX build, test and sign-off

SHELL    := /bin/bash
BUILD    := build
CONFIG   := signoff/gvrx.toml
PYTHON   ?= python3
JOBS     ?= 8
PLATFORM := $(FLOW_HOME)/platforms/asap7
RTL      := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint cases bench mutants coverage model occ flow placed final early checks ci signoff clean FORCE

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

# ECO 1 on release 1.1: the patched sources, their synthesis, and the gate change on release 1.1's routed database
ECO1         := $(BUILD)/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_FLOW    := $(ECO1)/flow
ECO1_PATCH   := eco/eco1_stream_settings_range.patch
ECO1_CONFIG  := signoff/gvrx_eco1.toml
ECO1_TREE    := design.json rtl tb model tests/cases
ECO1_SESSION  = flow/scripts/open.tcl flow/scripts/settings.tcl $(wildcard constraints/*.sdc)
ECO1_OPENROAD = openroad -no_init -exit -threads $(JOBS)

.PHONY: eco eco_source eco_synth
eco: eco_synth $(ECO1_FLOW)/final.gds

# Hash each ECO stage's inputs, and touch the hash file only when the hashes change
$(ECO1)/src.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_PATCH) $$(find $(ECO1_TREE) -type f | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the patched copy changed"; fi

$(ECO1_FLOW)/eco1.inputs: FORCE final
	@mkdir -p $(@D)
	@sha256sum $(BUILD)/flow/final.odb $(BUILD)/flow/final.spef $(BUILD)/flow/scan_chains.txt flow/eco1/eco.tcl \
	  flow/eco1/change.tcl $(ECO1_SESSION) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the ECO changed"; fi

$(ECO1_FLOW)/repair.inputs: FORCE $(ECO1_FLOW)/eco1.odb
	@sha256sum $(ECO1_FLOW)/eco1.odb flow/eco1/eco.tcl $(ECO1_SESSION) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the ECO repair changed"; fi

$(ECO1_FLOW)/final.inputs: FORCE $(ECO1_FLOW)/eco1_repair.odb
	@sha256sum $(ECO1_FLOW)/eco1_repair.odb flow/eco1/final.tcl $(ECO1_SESSION) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the ECO views changed"; fi

# Copy the sources and apply the patch
eco_source: $(ECO1_SRC)/patched
$(ECO1_SRC)/patched: $(ECO1)/src.inputs
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r --parents $(ECO1_TREE) $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch --quiet -d $(ECO1_SRC) < $(ECO1_PATCH)
	touch $@

# Synthesize the patched RTL with the release's script, as the equivalence reference
eco_synth: $(ECO1_SRC)/patched
	$(MAKE) -f flow/Makefile synth FLOW_DIR=$(ECO1_FLOW) THREADS=$(JOBS) \
	  RTL_FILES="$(addprefix $(ECO1_SRC)/,$(RTL))"

# Apply the gate change and repair hold on release 1.1's database
$(ECO1_FLOW)/eco1.odb: $(ECO1_FLOW)/eco1.inputs
	@echo "Running ECO 1"
	set -o pipefail; START_DIR=$(BUILD)/flow ECO_DIR=$(ECO1_FLOW) $(ECO1_OPENROAD) flow/eco1/eco.tcl 2>&1 \
	  | tee $(ECO1_FLOW)/eco1.log | grep "^eco\|^Start\|slack\|^Hold\|^ECO\|^Nets\|^Fill\|^stage\|^Error"

# Extract the change's parasitics and repair what it broke
$(ECO1_FLOW)/eco1_repair.odb: $(ECO1_FLOW)/repair.inputs
	@echo "Running ECO 1 repair"
	set -o pipefail; ECO_PASS=extract START_DIR=$(BUILD)/flow ECO_DIR=$(ECO1_FLOW) $(ECO1_OPENROAD) flow/eco1/eco.tcl 2>&1 \
	  | tee $(ECO1_FLOW)/eco1_extract.log | grep "^Wrote\|^Error"
	set -o pipefail; ECO_PASS=repair START_DIR=$(BUILD)/flow ECO_DIR=$(ECO1_FLOW) $(ECO1_OPENROAD) flow/eco1/eco.tcl 2>&1 \
	  | tee $(ECO1_FLOW)/eco1_repair.log | grep "^Worst\|^No repair\|slack\|^Hold\|^ECO\|^Nets\|^Fill\|^stage\|^Error"

# Write the ECO's final database, GDS, netlist, SPEF, LEF and chain file
$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.inputs
	@echo "Running ECO 1 views"
	set -o pipefail; ECO_DIR=$(ECO1_FLOW) $(ECO1_OPENROAD) flow/eco1/final.tcl 2>&1 | tee $(ECO1_FLOW)/final.log \
	  | grep "slack\|^stage\|^Wrote\|^Error"

# whole sign-off of release 1.1 and of ECO 1, then the own checks on the ECO's layout
# Every check runs even when an earlier one fails, and the target fails at the end if any did.
OWN_MISSES := $(BUILD)/signoff/own_misses
signoff: final eco
	mkdir -p $(BUILD)/signoff
	rm -f $(OWN_MISSES)
	signoff run $(CONFIG) -j $(JOBS) || echo "signoff run $(CONFIG)" >> $(OWN_MISSES)
	signoff run $(ECO1_CONFIG) -j $(JOBS) || echo "signoff run $(ECO1_CONFIG)" >> $(OWN_MISSES)
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO1_FLOW)/final.v --chains $(ECO1_FLOW)/scan_chains.txt \
	  --work $(BUILD)/scan_shift || echo "scan_shift" >> $(OWN_MISSES)
	$(PYTHON) scripts/reset_xsim.py --rtl-root $(ECO1_SRC) || echo "reset_xsim" >> $(OWN_MISSES)
	$(PYTHON) scripts/latency_check.py --rtl-root $(ECO1_SRC) || echo "latency_check" >> $(OWN_MISSES)
	$(PYTHON) scripts/peak_rate.py --rtl-root $(ECO1_SRC) || echo "peak_rate" >> $(OWN_MISSES)
	bash tests/occ/run.sh $(ECO1_FLOW)/final.v $(ECO1_FLOW)/final.odb $(ECO1_FLOW)/final.spef \
	  || echo "occ" >> $(OWN_MISSES)
	openroad -python -no_init -exit scripts/check_design.py $(ECO1_FLOW)/final.odb \
	  --chains $(ECO1_FLOW)/scan_chains.txt || echo "check_design" >> $(OWN_MISSES)
	CLOCK_DB=$(ECO1_FLOW)/final.odb CLOCK_SPEF=$(ECO1_FLOW)/final.spef \
	  openroad -no_init -exit scripts/clock_report.tcl || echo "clock_report" >> $(OWN_MISSES)
	SCAN_ENABLE_DB=$(ECO1_FLOW)/final.odb SCAN_ENABLE_SPEF=$(ECO1_FLOW)/final.spef \
	  openroad -no_init -exit -threads 1 scripts/scan_enable_timing.tcl || echo "scan_enable_timing" >> $(OWN_MISSES)
	HOLD_DB=$(ECO1_FLOW)/final.odb openroad -no_init -exit scripts/hold_buffers.tcl | grep "^hold_buffers" \
	  | tee $(BUILD)/signoff/hold_buffers.txt || echo "hold_buffers" >> $(OWN_MISSES)
	$(MAKE) handoff || echo "handoff" >> $(OWN_MISSES)
	@if [ -s $(OWN_MISSES) ]; then echo "make signoff: FAIL in $$(paste -sd, $(OWN_MISSES))"; exit 1; fi
	@echo "make signoff: sign-off and own checks passed"

# hand-off views of release 1.2 from the ECO's database, after make eco
# Release 1.1's views: make handoff HANDOFF=build/handoff_1.1 HANDOFF_FLOW=build/flow HANDOFF_REPORT=build/signoff/gvrx/report.json
# Each corner's constraints and model are written, and each view read back, in an OpenROAD session of its own.
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_FLOW    ?= $(ECO1_FLOW)
HANDOFF_REPORT  ?= $(BUILD)/signoff/gvrx_eco1/report.json
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),$(PYTHON))
HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := slow fast
HANDOFF_SESSION  = FLOW_DIR=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF) openroad -no_init -exit -threads $(HANDOFF_THREADS)
RUN             ?=

.PHONY: handoff
handoff:
	@for file in final.odb final.v final.spef final.gds gvrx.lef scan_chains.txt; do \
	  test -f $(HANDOFF_FLOW)/$$file || { echo "handoff: $(HANDOFF_FLOW)/$$file is missing, run make eco first"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work
	cp $(HANDOFF_FLOW)/final.gds $(HANDOFF)/gvrx.gds
	cp $(HANDOFF_FLOW)/final.v $(HANDOFF)/gvrx.v
	cp $(HANDOFF_FLOW)/final.spef $(HANDOFF)/gvrx.spef
	set -o pipefail; openroad -python -no_init -exit -threads $(HANDOFF_THREADS) scripts/handoff/abstract.py $(HANDOFF_FLOW)/final.odb \
	  --lef $(HANDOFF_FLOW)/gvrx.lef --tech $(PLATFORM)/lef/asap7_tech_1x_201209.lef --out $(HANDOFF)/gvrx.lef 2>&1 | tee $(HANDOFF)/work/abstract.log | grep "^abstract"
	set -o pipefail; openroad -python -no_init -exit -threads $(HANDOFF_THREADS) scripts/handoff/scan_chains.py $(HANDOFF_FLOW)/final.odb \
	  --chains $(HANDOFF_FLOW)/scan_chains.txt --out $(HANDOFF)/gvrx_scan_chains.txt 2>&1 \
	  | tee $(HANDOFF)/work/scan_chains.log | grep "^scan_chains: [A-Z]"
	set -o pipefail; for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_SESSION) scripts/handoff/constraints.tcl 2>&1 \
	      | tee $(HANDOFF)/work/constraints_$${mode}_$$corner.log | grep "^constraints\|^Error" || exit 1; \
	  done; \
	done
	set -o pipefail; for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(HANDOFF_SESSION) scripts/handoff/liberty.tcl 2>&1 \
	    | tee $(HANDOFF)/work/liberty_$$corner.log | grep "^liberty\|^Error" || exit 1; \
	done
	set -o pipefail; for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_SESSION) scripts/handoff/readback.tcl 2>&1 \
	      | tee $(HANDOFF)/work/readback_$${mode}_$$corner.log | grep "^readback\|^Error" || exit 1; \
	  done; \
	done
	$(HANDOFF_PYTHON) scripts/handoff/report.py --handoff $(HANDOFF) --flow $(HANDOFF_FLOW) \
	  --signoff $(HANDOFF_REPORT) --rules $(PLATFORM)/rcx_patterns.rules --run "$(RUN)" \
	  --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)"

# constraints and taps on the placed database
early: placed
	signoff run $(CONFIG) --early $(BUILD)/flow/placed.odb --out $(BUILD)/signoff/early

# own checks that run on the RTL
checks:
	$(PYTHON) scripts/reset_xsim.py
	$(PYTHON) scripts/latency_check.py
	$(PYTHON) scripts/peak_rate.py
	bash tests/occ/run.sh

# continuous integration: the RTL checks of release 1.1 and of ECO 1's patched copy, the flow through placement and
# the early sign-off
ci: eco_source
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff/ci
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff/ci_eco1
	$(MAKE) early
	$(MAKE) checks

clean:
	rm -rf $(BUILD)/*
