# GVRX flow through placement
include flow/config.mk

FLOW_DIR ?= build/flow
THREADS  ?= 6
OPENROAD  = openroad -no_init -exit -threads $(THREADS)
SHELL     = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

# Cells kept out of synthesis
# The platform's config overwrites DONT_USE_CELLS, so it is given on make's command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQ*x4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_DIR)/orfs NUM_CORES=$(THREADS) RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)"
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/asap7/gvrx

SESSION = flow/scripts/open.tcl flow/scripts/settings.tcl $(wildcard constraints/*.sdc)

# Inputs of each stage
INPUTS_synth        = $(RTL_FILES) flow/config.mk flow/Makefile $(wildcard constraints/*.sdc)
INPUTS_floorplan    = $(FLOW_DIR)/synth.v flow/scripts/floorplan.tcl $(SESSION)
INPUTS_pdn          = $(FLOW_DIR)/floorplan.odb flow/scripts/pdn.tcl $(SESSION)
INPUTS_scan_swap    = $(FLOW_DIR)/pdn.odb flow/scripts/scan.tcl $(wildcard flow/scripts/scan_swap.tcl) $(SESSION)
INPUTS_global_place = $(FLOW_DIR)/scan_swap.odb flow/scripts/global_place.tcl $(SESSION)
INPUTS_scan_stitch  = $(FLOW_DIR)/global_place.odb flow/scripts/scan.tcl $(wildcard flow/scripts/scan_stitch.tcl) $(SESSION)
INPUTS_repair       = $(FLOW_DIR)/scan_stitch.odb flow/scripts/repair.tcl flow/scripts/clock_gates.tcl \
  flow/scripts/scan_enable_tree.tcl $(SESSION)
INPUTS_placed       = $(FLOW_DIR)/repair.odb flow/scripts/detail_place.tcl $(SESSION)

STAGES = synth floorplan pdn scan_swap global_place scan_stitch repair placed

.PHONY: $(STAGES) synth_units FORCE
synth:        $(FLOW_DIR)/synth.v
floorplan:    $(FLOW_DIR)/floorplan.odb
pdn:          $(FLOW_DIR)/pdn.odb
scan_swap:    $(FLOW_DIR)/scan_swap.odb
global_place: $(FLOW_DIR)/global_place.odb
scan_stitch:  $(FLOW_DIR)/scan_stitch.odb
repair:       $(FLOW_DIR)/repair.odb
placed:       $(FLOW_DIR)/placed.odb

# Hash each stage's inputs, and touch the hash file only when the hashes change
$(FLOW_DIR)/%.inputs: FORCE
	@mkdir -p $(FLOW_DIR)
	@sha256sum $(sort $(INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $* changed"; fi

# Order the hashing after the stage that makes each input
$(FLOW_DIR)/floorplan.inputs:    $(FLOW_DIR)/synth.v
$(FLOW_DIR)/pdn.inputs:          $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/scan_swap.inputs:    $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/global_place.inputs: $(FLOW_DIR)/scan_swap.odb
$(FLOW_DIR)/scan_stitch.inputs:  $(FLOW_DIR)/global_place.odb
$(FLOW_DIR)/repair.inputs:       $(FLOW_DIR)/scan_stitch.odb
$(FLOW_DIR)/placed.inputs:       $(FLOW_DIR)/repair.odb

# Synthesize at the slow corner with ORFS
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	@echo "Running synthesis"
	$(ORFS) clean_synth > /dev/null
	$(ORFS) synth 2>&1 | tee $(FLOW_DIR)/synth.log > /dev/null
	cp $(ORFS_RESULTS)/base/1_2_yosys.v $@
	cp $(FLOW_DIR)/orfs/reports/asap7/gvrx/base/synth_stat.txt $(FLOW_DIR)/synth.rpt
	@tail -4 $(FLOW_DIR)/synth.rpt

# Count cells by unit in a hierarchical synthesis of its own
# Only the netlist is made, because the constraints name flat instance paths.
UNITS = FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
synth_units: $(FLOW_DIR)/synth.inputs
	@echo "Running hierarchical synthesis for the cell count by unit"
	$(ORFS) $(UNITS) clean_synth > /dev/null
	$(ORFS) $(UNITS) $(ORFS_RESULTS)/units/1_2_yosys.v 2>&1 | tee $(FLOW_DIR)/synth_units.log > /dev/null
	python3 scripts/cells_by_unit.py $(FLOW_DIR)/orfs/reports/asap7/gvrx/units/synth_stat.txt | tee $(FLOW_DIR)/synth_units.rpt

# Run each OpenROAD stage
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	@echo "Running floorplan"
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log | grep -A20 "^stage "

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.inputs
	@echo "Running power grid"
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(FLOW_DIR)/pdn.log | grep -A20 "^stage "

$(FLOW_DIR)/scan_swap.odb: $(FLOW_DIR)/scan_swap.inputs
	@echo "Running scan swap"
	FLOW_DIR=$(FLOW_DIR) SCAN_STEP=swap $(OPENROAD) flow/scripts/scan.tcl 2>&1 | tee $(FLOW_DIR)/scan_swap.log | grep -A20 "^Note\|^stage "

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.inputs
	@echo "Running global placement"
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(FLOW_DIR)/global_place.log | grep -A20 "^stage "

$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/scan_stitch.inputs
	@echo "Running scan stitch"
	FLOW_DIR=$(FLOW_DIR) SCAN_STEP=stitch SCAN_CHAIN_FILE=$(FLOW_DIR)/scan_chains_placed.txt $(OPENROAD) flow/scripts/scan.tcl 2>&1 | tee $(FLOW_DIR)/scan_stitch.log | grep -A20 "^Note\|^stage "

$(FLOW_DIR)/repair.odb: $(FLOW_DIR)/repair.inputs
	@echo "Running placement repair"
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/scripts/repair.tcl 2>&1 | tee $(FLOW_DIR)/repair.log | grep -A20 "^stage "

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/placed.inputs
	@echo "Running detailed placement"
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/scripts/detail_place.tcl 2>&1 | tee $(FLOW_DIR)/placed.log | grep -A20 "^stage "

# Hold the placed design to the floorplan and scan targets
.PHONY: check
check: $(FLOW_DIR)/placed.odb
	openroad -python -no_init -exit scripts/check_floorplan.py --flow-dir $(FLOW_DIR)
