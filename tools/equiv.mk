# ============================================================================
# equiv.mk
# Equivalence of the routed netlists with the RTL
# ============================================================================

BUILD            ?= build/flow
LANE_DIR         ?= $(BUILD)/scn_lane
CHIP_DIR         ?= $(BUILD)/scn_chip

# The checker refuses a path through a symbolic link, and build/ is one
EQUIV_DIR        ?= $(shell readlink -f build)/equiv
EQUIV_THREADS    ?= 4
EQUIV_LANE_WALL  ?= 120
EQUIV_CHIP_WALL  ?= 300

# Netlist of the routed lane and DEF of the routed chip after its repair
EQUIV_LANE_NETLIST ?= $(LANE_DIR)/scn_lane.v
EQUIV_CHIP_STAGE   ?= chip_10_eco

EQUIV_SCRIPTS    =  $(abspath tools/equiv)
EQUIV_LANE       =  $(EQUIV_DIR)/scn_lane
EQUIV_CHIP       =  $(EQUIV_DIR)/scn_chip

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

EQUIV_PLATFORM   =  $(FLOW_HOME)/platforms/ihp-sg13g2
EQUIV_CELLS      =  $(EQUIV_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_SRAM       =  $(EQUIV_PLATFORM)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_LANE_LIBS  =  $(EQUIV_CELLS)
EQUIV_CHIP_LIBS  =  $(EQUIV_CELLS) $(EQUIV_SCRIPTS)/pads.lib $(EQUIV_SRAM)

# The bond pads are read from their empty model, so the reference has none,
# as the placed netlist has none
EQUIV_CHIP_MODELS = views/bondpad_70x70.v

EQUIV_CHIP_LEFS  =  $(EQUIV_PLATFORM)/lef/sg13g2_tech.lef \
                    $(EQUIV_PLATFORM)/lef/sg13g2_stdcell.lef \
                    $(EQUIV_PLATFORM)/lef/sg13g2_io.lef \
                    $(EQUIV_PLATFORM)/lef/bondpad_70x70.lef \
                    $(EQUIV_PLATFORM)/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef \
                    $(abspath $(LANE_DIR))/scn_lane.lef

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Functional mode only: scan shifting and test mode held off
EQUIV_HOLD       =  --constant scan_en=0 --constant test_mode=0

# reference TOP,RTL,FOLDER,EXTRA
reference = $(SYNTH) ref --top $(1) $(EQUIV_$(2)_LIBS:%=--lib %) $(4) \
            --findings $(3)/in/ref.findings -o $(3)/in/ref.v $($(2)_RTL) $(EQUIV_$(2)_MODELS) > $(3)/ref.log 2>&1 \
            || { tail -20 $(3)/ref.log; exit 1; }

# stages TOP,LEVEL,FOLDER,BLACKBOXES,FLOW_NETLIST
# The flow's synthesis is run again with its inner stages kept, as hints. A
# netlist that differs from the flow's shows that the layout's netlist is older
# than the RTL, and the check is then expected to fail.
stages = TOP=$(1) RTL_FILES="$($(2)_RTL)" SDC_FILE=$($(2)_SDC) BLACKBOXES="$(4)" \
         NETLIST=$(3)/synth.v STAGES_DIR=$(3)/in/stages SYNTH_SCRIPT=$(SYNTH_SCRIPT) \
         THREADS=$(EQUIV_THREADS) $(SYNTH) $(EQUIV_SCRIPTS)/stages.tcl > $(3)/stages.log 2>&1 \
         || { tail -20 $(3)/stages.log; exit 1; }; \
         cmp -s $(3)/synth.v $(5) || echo "warning: $(5) is not the synthesis of the present RTL"

# run_equiv FOLDER
# Only exit 0 passes. The verdict is printed whatever the exit.
run_equiv = cd $(1) && $(EQUIV) job.yaml > eqcheck.out 2>&1; status=$$?; \
            grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
            echo "exit $$status after $$(grep -o '"wall_s": *[0-9.]*' report.json 2>/dev/null \
              | head -1 | tr -dc 0-9.) s"; \
            exit $$status

.PHONY: equiv equiv-lane equiv-chip

equiv: equiv-lane equiv-chip

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

equiv-lane: $(EQUIV_LANE_NETLIST)
	@rm -rf $(EQUIV_LANE) && mkdir -p $(EQUIV_LANE)/in
	$(call reference,scn_lane,LANE,$(EQUIV_LANE),--remove-port scan_out)
	python3 $(EQUIV_SCRIPTS)/scan_off.py $(EQUIV_LANE_NETLIST) $(EQUIV_LANE)/in/net.v \
	  --remove-port scan_out
	@$(call stages,scn_lane,LANE,$(EQUIV_LANE),,$(LANE_DIR)/synth.v)
	python3 $(EQUIV_SCRIPTS)/job.py --top scn_lane $(EQUIV_LANE_LIBS:%=--lib %) --clock clk \
	  $(EQUIV_HOLD) --hints in/stages --threads $(EQUIV_THREADS) --wall $(EQUIV_LANE_WALL) \
	  $(EQUIV_LANE)/job.yaml
	@$(call run_equiv,$(EQUIV_LANE))

# ----------------------------------------------------------------------------
# Chip
# ----------------------------------------------------------------------------

# The lanes are black boxes, proved by equiv-lane, and the SRAMs are compared
# at their pins. The netlist is written here from the repaired DEF.
#
# The scan chain enters each lane by its scan_in pin, which the RTL ties low.
# The copy ties it low again, since the lane's own check shows that the lane
# never reads it while scan_en is low. The chip's scan_out pins stay in both
# sides: with test_mode low the RTL drives them low, and so must the gates at
# the chains' ends in the netlist.
equiv-chip: $(CHIP_DIR)/$(EQUIV_CHIP_STAGE).odb
	@rm -rf $(EQUIV_CHIP) && mkdir -p $(EQUIV_CHIP)/in
	$(call reference,scn_chip,CHIP,$(EQUIV_CHIP),--blackbox scn_lane)
	EQUIV_LEFS="$(EQUIV_CHIP_LEFS)" EQUIV_DEF=$(abspath $(CHIP_DIR))/$(EQUIV_CHIP_STAGE).def \
	  EQUIV_NETLIST=$(EQUIV_CHIP)/placed.v \
	  $(call run_pnr,$(EQUIV_SCRIPTS)/placed_netlist.tcl,$(EQUIV_CHIP)/placed.log)
	python3 $(EQUIV_SCRIPTS)/scan_off.py $(EQUIV_CHIP)/placed.v $(EQUIV_CHIP)/in/net.v \
	  --tie-low scn_lane/scan_in
	@$(call stages,scn_chip,CHIP,$(EQUIV_CHIP),scn_lane,$(CHIP_DIR)/synth.v)
	python3 $(EQUIV_SCRIPTS)/job.py --top scn_chip $(EQUIV_CHIP_LIBS:%=--lib %) \
	  --clock clk --clock rx0_dclk --clock rx1_dclk --clock spi_sclk --several-clocks \
	  $(EQUIV_HOLD) --hints in/stages --threads $(EQUIV_THREADS) --wall $(EQUIV_CHIP_WALL) \
	  $(EQUIV_CHIP)/job.yaml
	@$(call run_equiv,$(EQUIV_CHIP))
