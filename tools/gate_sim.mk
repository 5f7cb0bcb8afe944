# ============================================================================
# gate_sim.mk
# Gate-level simulations of the layout netlists
# ============================================================================

BUILD             ?= build/flow
LANE_DIR          ?= $(BUILD)/scn_lane
CHIP_DIR          ?= $(BUILD)/scn_chip
OPENROAD          ?= openroad -no_init -exit

GATE_DIR          ?= build/gate
GATE_SEED         ?= 1

# The final netlists once the layout has written them, the placed ones before
GATE_LANE_NETLIST ?= $(firstword $(wildcard $(LANE_DIR)/scn_lane.v) $(LANE_DIR)/lane_5_place.v)
GATE_CHIP_NETLIST ?= $(firstword $(wildcard $(CHIP_DIR)/scn_chip.v) $(GATE_DIR)/netlist/chip_7_place.v)
GATE_CHIP_CHAINS  ?= $(CHIP_DIR)/scan_chains.rpt
GATE_LANE_CHAINS  ?= $(LANE_DIR)/scan_chains.rpt

# Registers that the fault runs break: a link of scan chain 1, and a
# register that holds its own value and drives a pin
GATE_SCAN_FAULT   ?= u_bist.march_row[2]
GATE_RESET_FAULT  ?= u_host.u_registers.frame_out

GATE_CELLS        =  tests/gate/cells.f
GATE_OPTIONS      =  -nospecify --seed $(GATE_SEED)

# gate_sim NAME,TESTBENCH,CHIP_NETLIST
# The netlists and chain reports are copied into the run's folder first,
# since the layout may rewrite them during a run. The run passes on exit 0
# with a PASS verdict. The verdict line, or the exit status where there is
# none, and the wall time are printed.
gate_sim = rm -rf $(GATE_DIR)/$(1) && mkdir -p $(GATE_DIR)/$(1) && \
           cp $(GATE_LANE_NETLIST) $(GATE_DIR)/$(1)/scn_lane.v && \
           cp $(3) $(GATE_DIR)/$(1)/scn_chip.v && \
           cp $(GATE_CHIP_CHAINS) $(GATE_DIR)/$(1)/chip_chains.rpt && \
           cp $(GATE_LANE_CHAINS) $(GATE_DIR)/$(1)/lane_chains.rpt && \
           ( cd $(GATE_DIR)/$(1) && sha256sum *.v *.rpt > inputs.sha ) && \
           printf '%s\n' -f $(GATE_CELLS) $(GATE_DIR)/$(1)/scn_lane.v $(GATE_DIR)/$(1)/scn_chip.v $(2) \
             > $(GATE_DIR)/$(1)/files.f || exit 1; \
           start=$$(date +%s); \
           $(SIM) -f $(GATE_DIR)/$(1)/files.f --top $(basename $(notdir $(2))) $(GATE_OPTIONS) \
             +chip_chains=$(GATE_DIR)/$(1)/chip_chains.rpt +lane_chains=$(GATE_DIR)/$(1)/lane_chains.rpt \
             > $(GATE_DIR)/$(1)/sim.log 2>&1; \
           status=$$?; \
           verdict=$$(grep -E '^(SCAN|XSTATE) (PASS|FAIL)' $(GATE_DIR)/$(1)/sim.log | tail -1); \
           echo "$(1): $${verdict:-no verdict} (exit $$status, $$(( $$(date +%s) - start )) s, $(3))"; \
           test $$status -eq 0 && echo "$$verdict" | grep -q PASS

# gate_fault NAME,TESTBENCH,CHIP_NETLIST
# A fault run passes only where the check ends with a FAIL verdict of its own
gate_fault = ( $(call gate_sim,$(1),$(2),$(3)) ) && exit 1; \
             grep -Eq '^(SCAN|XSTATE) FAIL' $(GATE_DIR)/$(1)/sim.log

# Files of the layout are never prerequisites here, so that no run of these
# targets starts a layout stage. The netlists written here are always
# written again, which takes seconds.
.PHONY: gate-sim gate-sim-scan gate-sim-xstate gate-sim-faults gate-sim-always

gate-sim: gate-sim-scan gate-sim-xstate

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Until the layout writes the final netlist, the placed chip is written from
# its DEF
$(GATE_DIR)/netlist/chip_7_place.v: gate-sim-always
	@mkdir -p $(@D)
	GATE_DEF=$(CHIP_DIR)/chip_7_place.def GATE_LANE_LEF=$(LANE_DIR)/scn_lane.lef GATE_NETLIST=$@ \
	  $(OPENROAD) tests/gate/placed_netlist.tcl > $(@D)/chip_7_place.log 2>&1 \
	  || { tail -20 $(@D)/chip_7_place.log; exit 1; }

$(GATE_DIR)/faults/scan_cut.v: $(filter $(GATE_DIR)/%,$(GATE_CHIP_NETLIST)) gate-sim-always
	@mkdir -p $(@D)
	python3 tests/gate/netlist_fault.py --cut-scan '$(GATE_SCAN_FAULT)' $(GATE_CHIP_NETLIST) $@

$(GATE_DIR)/faults/reset_dropped.v: $(filter $(GATE_DIR)/%,$(GATE_CHIP_NETLIST)) gate-sim-always
	@mkdir -p $(@D)
	python3 tests/gate/netlist_fault.py --drop-reset '$(GATE_RESET_FAULT)' $(GATE_CHIP_NETLIST) $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

gate-sim-always:

gate-sim-scan: $(filter $(GATE_DIR)/%,$(GATE_CHIP_NETLIST))
	@$(call gate_sim,scan_shift,tests/gate/scan_shift_tb.sv,$(GATE_CHIP_NETLIST))

gate-sim-xstate: $(filter $(GATE_DIR)/%,$(GATE_CHIP_NETLIST))
	@$(call gate_sim,xstate,tests/gate/xstate_tb.sv,$(GATE_CHIP_NETLIST))

gate-sim-faults: $(GATE_DIR)/faults/scan_cut.v $(GATE_DIR)/faults/reset_dropped.v
	@$(call gate_fault,scan_shift_cut,tests/gate/scan_shift_tb.sv,$(GATE_DIR)/faults/scan_cut.v)
	@$(call gate_fault,xstate_reset_dropped,tests/gate/xstate_tb.sv,$(GATE_DIR)/faults/reset_dropped.v)
