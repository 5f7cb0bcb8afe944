# ============================================================================
# Makefile
# Synthesis and layout of the lane and the chip
# ============================================================================

include tools/tools.mk

THREADS      ?= 6
BUILD        ?= build/flow
RTL_DIR      ?= rtl
OPENROAD     ?= openroad -no_init -exit

LANE_DIR     = $(BUILD)/scn_lane
CHIP_DIR     = $(BUILD)/scn_chip

LANE_MODULES = scn_lane scn_nco scn_nco_table scn_mixer scn_cic scn_fir scn_clock_gate
LANE_RTL     = $(wildcard $(RTL_DIR)/scn_pkg.sv) $(patsubst %,$(RTL_DIR)/%.sv,$(LANE_MODULES))
CHIP_RTL     = $(shell cat $(RTL_DIR)/scn_chip.f)

LANE_SDC     = constraints/scn_lane.func.sdc
CHIP_SDC     = constraints/scn_chip.func.sdc

LANE_ENV     = LEVEL=scn_lane BUILD_DIR=$(LANE_DIR) THREADS=$(THREADS) SDC_FILE=$(LANE_SDC) \
               NETLIST=$(LANE_DIR)/synth.v
CHIP_ENV     = LEVEL=scn_chip BUILD_DIR=$(CHIP_DIR) THREADS=$(THREADS) SDC_FILE=$(CHIP_SDC) \
               NETLIST=$(CHIP_DIR)/synth.v LANE_LEF=$(LANE_DIR)/scn_lane.lef

.PHONY: all synth-lane synth-chip floorplan-lane floorplan-chip place-lane place-chip place \
        picture picture-lane picture-chip check versions clean

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth-lane: $(LANE_DIR)/synth.v
synth-chip: $(CHIP_DIR)/synth.v

$(LANE_DIR)/synth.v: $(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(call run_synth,scn_lane,$(LANE_RTL),$(LANE_SDC),$@,) > $(@D)/synth.log 2>&1

$(CHIP_DIR)/synth.v: $(CHIP_RTL) $(CHIP_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(call run_synth,scn_chip,$(CHIP_RTL),$(CHIP_SDC),$@,scn_lane) > $(@D)/synth.log 2>&1

# ----------------------------------------------------------------------------
# Lane layout
# ----------------------------------------------------------------------------

floorplan-lane: $(LANE_DIR)/lane_1_floorplan.odb
place-lane: $(LANE_DIR)/scn_lane.lef

$(LANE_DIR)/lane_1_floorplan.odb: $(LANE_DIR)/synth.v flow/lane_floorplan.tcl flow/setup.tcl
	$(LANE_ENV) $(call run_pnr,flow/lane_floorplan.tcl,$(LANE_DIR)/lane_1_floorplan.log)

$(LANE_DIR)/lane_2_pins.odb: $(LANE_DIR)/lane_1_floorplan.odb flow/lane_pins.tcl
	$(LANE_ENV) $(call run_pnr,flow/lane_pins.tcl,$(LANE_DIR)/lane_2_pins.log)

$(LANE_DIR)/lane_3_grid.odb: $(LANE_DIR)/lane_2_pins.odb flow/lane_grid.tcl
	$(LANE_ENV) $(call run_pnr,flow/lane_grid.tcl,$(LANE_DIR)/lane_3_grid.log)

$(LANE_DIR)/lane_4_place.odb: $(LANE_DIR)/lane_3_grid.odb flow/lane_place.tcl
	$(LANE_ENV) $(call run_pnr,flow/lane_place.tcl,$(LANE_DIR)/lane_4_place.log)

$(LANE_DIR)/scn_lane.lef: $(LANE_DIR)/lane_4_place.odb flow/lane_abstract.tcl
	$(LANE_ENV) $(call run_pnr,flow/lane_abstract.tcl,$(LANE_DIR)/lane_5_abstract.log)

# ----------------------------------------------------------------------------
# Chip layout
# ----------------------------------------------------------------------------

floorplan-chip: $(CHIP_DIR)/chip_1_floorplan.odb
place-chip: $(CHIP_DIR)/chip_6_place.odb

$(CHIP_DIR)/chip_1_floorplan.odb: $(CHIP_DIR)/synth.v $(LANE_DIR)/scn_lane.lef flow/chip_floorplan.tcl flow/setup.tcl
	@mkdir -p $(@D)
	$(CHIP_ENV) $(call run_pnr,flow/chip_floorplan.tcl,$(CHIP_DIR)/chip_1_floorplan.log)

$(CHIP_DIR)/chip_2_pads.odb: $(CHIP_DIR)/chip_1_floorplan.odb flow/chip_pads.tcl
	$(CHIP_ENV) $(call run_pnr,flow/chip_pads.tcl,$(CHIP_DIR)/chip_2_pads.log)

$(CHIP_DIR)/chip_3_macros.odb: $(CHIP_DIR)/chip_2_pads.odb flow/chip_macros.tcl
	$(CHIP_ENV) $(call run_pnr,flow/chip_macros.tcl,$(CHIP_DIR)/chip_3_macros.log)

$(CHIP_DIR)/chip_4_tapcell.odb: $(CHIP_DIR)/chip_3_macros.odb flow/chip_tapcell.tcl
	$(CHIP_ENV) $(call run_pnr,flow/chip_tapcell.tcl,$(CHIP_DIR)/chip_4_tapcell.log)

$(CHIP_DIR)/chip_5_grid.odb: $(CHIP_DIR)/chip_4_tapcell.odb flow/chip_grid.tcl
	$(CHIP_ENV) $(call run_pnr,flow/chip_grid.tcl,$(CHIP_DIR)/chip_5_grid.log)

$(CHIP_DIR)/chip_6_place.odb: $(CHIP_DIR)/chip_5_grid.odb flow/chip_place.tcl
	$(CHIP_ENV) $(call run_pnr,flow/chip_place.tcl,$(CHIP_DIR)/chip_6_place.log)

place: place-lane place-chip

# ----------------------------------------------------------------------------
# Pictures and checks
# ----------------------------------------------------------------------------

PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHIP_LEFS    = $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
               $(PLATFORM_LEF)/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef $(LANE_DIR)/scn_lane.lef

picture: picture-lane picture-chip

picture-lane: $(LANE_DIR)/lane_4_place.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE_DIR)/lane_4_place.def PICTURE_LEFS= PICTURE_RESOLUTION=0.5 \
	  PICTURE_PNG=doc/images/scn_lane_placed.png $(OPENROAD) scripts/layout_picture.tcl > $(LANE_DIR)/picture.log 2>&1

picture-chip: $(CHIP_DIR)/chip_6_place.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHIP_DIR)/chip_6_place.def PICTURE_LEFS="$(CHIP_LEFS)" PICTURE_RESOLUTION=3 \
	  PICTURE_PNG=doc/images/scn_chip_placed.png $(OPENROAD) scripts/layout_picture.tcl > $(CHIP_DIR)/picture.log 2>&1

check: $(LANE_DIR)/lane_4_place.odb $(CHIP_DIR)/chip_6_place.odb
	CHECK_LEVEL=scn_lane CHECK_DEF=$(LANE_DIR)/lane_4_place.def CHECK_LEFS= \
	  CHECK_FLOORPLAN_SCRIPT=flow/lane_floorplan.tcl $(OPENROAD) scripts/check_floorplan.tcl; \
	lane=$$?; \
	CHECK_LEVEL=scn_chip CHECK_DEF=$(CHIP_DIR)/chip_6_place.def CHECK_LEFS="$(CHIP_LEFS)" \
	  CHECK_FLOORPLAN_SCRIPT=flow/chip_floorplan.tcl $(OPENROAD) scripts/check_floorplan.tcl; \
	chip=$$?; \
	test $$lane -eq 0 -a $$chip -eq 0

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(LANE_DIR) $(CHIP_DIR)
