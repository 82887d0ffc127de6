# GVRX flow from placement to GDS
# Read after flow/Makefile: make -f flow/Makefile -f flow/backend.mk final

# Inputs of each stage
INPUTS_cts   = $(FLOW_DIR)/placed.odb flow/scripts/cts.tcl flow/scripts/scan_reorder.tcl $(SESSION)
INPUTS_route = $(FLOW_DIR)/cts.odb flow/scripts/route.tcl $(SESSION)
INPUTS_eco   = $(FLOW_DIR)/route.odb flow/scripts/eco.tcl flow/scripts/eco_round.sh $(SESSION)
INPUTS_eco_route = $(FLOW_DIR)/eco.odb flow/scripts/eco_route.tcl $(SESSION)
INPUTS_eco2  = $(FLOW_DIR)/eco_route.odb flow/scripts/eco.tcl flow/scripts/eco_round.sh $(SESSION)
INPUTS_eco3  = $(FLOW_DIR)/eco2.odb flow/scripts/eco.tcl flow/scripts/eco_round.sh $(SESSION)
INPUTS_feed  = $(FLOW_DIR)/eco3.odb flow/scripts/clock_feed.tcl $(SESSION)
INPUTS_eco4  = $(FLOW_DIR)/feed.odb flow/scripts/eco.tcl flow/scripts/eco_round.sh $(SESSION)
INPUTS_trim  = $(FLOW_DIR)/eco4.odb flow/scripts/trim.tcl flow/scripts/trim_round.sh $(SESSION)
INPUTS_mend  = $(FLOW_DIR)/trim.odb flow/scripts/mend.tcl $(SESSION)
INPUTS_final = $(FLOW_DIR)/mend.odb flow/scripts/final.tcl $(SESSION)

BACKEND_STAGES = cts route eco eco_route eco2 eco3 feed eco4 trim mend final

.PHONY: $(BACKEND_STAGES)
cts:   $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco:   $(FLOW_DIR)/eco.odb
eco_route: $(FLOW_DIR)/eco_route.odb
eco2: $(FLOW_DIR)/eco2.odb
eco3: $(FLOW_DIR)/eco3.odb
feed: $(FLOW_DIR)/feed.odb
eco4: $(FLOW_DIR)/eco4.odb
trim: $(FLOW_DIR)/trim.odb
mend: $(FLOW_DIR)/mend.odb
final: $(FLOW_DIR)/final.gds

# Order the hashing after the stage that makes each input
$(FLOW_DIR)/cts.inputs:   $(FLOW_DIR)/placed.odb
$(FLOW_DIR)/route.inputs: $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/eco.inputs:   $(FLOW_DIR)/route.odb
$(FLOW_DIR)/eco_route.inputs: $(FLOW_DIR)/eco.odb
$(FLOW_DIR)/eco2.inputs: $(FLOW_DIR)/eco_route.odb
$(FLOW_DIR)/eco3.inputs: $(FLOW_DIR)/eco2.odb
$(FLOW_DIR)/feed.inputs: $(FLOW_DIR)/eco3.odb
$(FLOW_DIR)/eco4.inputs: $(FLOW_DIR)/feed.odb
$(FLOW_DIR)/trim.inputs: $(FLOW_DIR)/eco4.odb
$(FLOW_DIR)/mend.inputs: $(FLOW_DIR)/trim.odb
$(FLOW_DIR)/final.inputs: $(FLOW_DIR)/mend.odb

# Run each stage
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.inputs
	@echo "Running clock tree"
	FLOW_DIR=$(FLOW_DIR) SCAN_CHAIN_FILE=$(FLOW_DIR)/scan_chains_placed.txt SCAN_CHAIN_OUT=$(FLOW_DIR)/scan_chains.txt $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(FLOW_DIR)/cts.log | grep -A20 "^tree \|^slack \|^stage "

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.inputs
	@echo "Running routing"
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(FLOW_DIR)/route.log | grep -A20 "slack \|^stage "

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.inputs
	@echo "Running timing ECO"
	FLOW_DIR=$(FLOW_DIR) OPENROAD="$(OPENROAD)" bash flow/scripts/eco_round.sh route eco

# Route again the nets that the ECO left with violations
$(FLOW_DIR)/eco_route.odb: $(FLOW_DIR)/eco_route.inputs
	@echo "Running routing repair"
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/scripts/eco_route.tcl 2>&1 | tee $(FLOW_DIR)/eco_route.log | grep -A20 "^Signal nets\|^stage "

# Repair again on the parasitics of the repaired layout
# In r16 the first round split gated nets and rerouted their clocks after its hold repair, which left 14 ps of hold
# on scan links between the two halves of a split group.
$(FLOW_DIR)/eco2.odb: $(FLOW_DIR)/eco2.inputs
	@echo "Running second timing ECO"
	FLOW_DIR=$(FLOW_DIR) OPENROAD="$(OPENROAD)" bash flow/scripts/eco_round.sh eco_route eco2

# Repair a third time, setup first, on the parasitics of the second round
# In r17 the second round's hold repair put a 114 ps hold buffer into the enable cone of u_core_fetch.u_capture_gate,
# whose gating check then missed setup at SS by 3.2 ps.
$(FLOW_DIR)/eco3.odb: $(FLOW_DIR)/eco3.inputs
	@echo "Running third timing ECO"
	FLOW_DIR=$(FLOW_DIR) OPENROAD="$(OPENROAD)" bash flow/scripts/eco_round.sh eco2 eco3

# Repeat a long clock feed from its port buffer to its controller
$(FLOW_DIR)/feed.odb: $(FLOW_DIR)/feed.inputs
	@echo "Running clock feed repair"
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/scripts/clock_feed.tcl 2>&1 | tee $(FLOW_DIR)/feed.log | grep "^Feed\|^stage "

# Repair hold once more after the feed stage
# In r17 the gates that the feed stage moved left 1.3 ps of hold at FF, under the 6 ps kept for flat timing.
$(FLOW_DIR)/eco4.odb: $(FLOW_DIR)/eco4.inputs
	@echo "Running fourth timing ECO"
	FLOW_DIR=$(FLOW_DIR) OPENROAD="$(OPENROAD)" bash flow/scripts/eco_round.sh feed eco4

# Clock the worst setup paths' launching registers early, size the leaf buffers to their loads and repair hold
# In r22 the setup misses at SS all came from one register on a late leaf, and 63 core leaf buffers, BUFx12 at the
# smallest, drove six registers or fewer.
$(FLOW_DIR)/trim.odb: $(FLOW_DIR)/trim.inputs
	@echo "Running clock trim"
	FLOW_DIR=$(FLOW_DIR) OPENROAD="$(OPENROAD)" bash flow/scripts/trim_round.sh

# Route again the nets whose vias break a cut rule that the cells' LEF does not show
$(FLOW_DIR)/mend.odb: $(FLOW_DIR)/mend.inputs
	@echo "Running via mend"
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/scripts/mend.tcl 2>&1 | tee $(FLOW_DIR)/mend.log | grep "^Net \|^Gate \|Number of violations\|^stage "

# Write the final database, GDS, netlist, SPEF and LEF
# The timing views are written by make handoff, which times the ports against the clock pins.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.inputs
	@echo "Running final views"
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(FLOW_DIR)/final.log | grep -A20 "slack \|^stage \|^Wrote"
