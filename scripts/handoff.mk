# ============================================================================
# handoff.mk
# Hand-off views of the routed lane and chip
# ============================================================================

# Included by the Makefile, whose directories, settings and run_pnr it uses

HANDOFF_DIR      ?= build/handoff
HANDOFF_THREADS  ?= 4
HANDOFF_CORNERS   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES     = func shift
HANDOFF_LOGS      = $(HANDOFF_DIR)/logs
HANDOFF_SIGNOFF  ?= build/signoff/scn_chip

HANDOFF_LANE_STAGE = lane_7_route
HANDOFF_CHIP_STAGE = chip_11_electrical

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------

HANDOFF_LANE_INPUTS = $(LANE_DIR)/$(HANDOFF_LANE_STAGE).odb $(LANE_DIR)/scn_lane.def $(LANE_DIR)/scn_lane.lef \
                      $(LANE_DIR)/scn_lane.gds $(LANE_VIEWS)
HANDOFF_CHIP_INPUTS = $(CHIP_DIR)/$(HANDOFF_CHIP_STAGE).odb $(CHIP_DIR)/scn_chip.gds $(LANE_DIR)/scn_lane.lef $(LANE_VIEWS)

handoff_views = $(1).gds $(1).lef $(1).v $(1)_physical.v \
                $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)

HANDOFF_FILES = $(call handoff_views,scn_lane) $(call handoff_views,scn_chip) scn_lane_spares.csv scn_chip_spares.csv

# handoff_require FILES: every input must exist and hold something, since
# the hand-off never starts the flow itself
handoff_require = @missing=; for file in $(1); do test -s $$file || missing="$$missing $$file"; done; \
                  test -z "$$missing" || { echo "handoff: missing$$missing (built by make final gds views-lane)"; exit 1; }

HANDOFF_LANE_ENV = $(LANE_ENV) SHIFT_SDC_FILE=constraints/scn_lane.shift.sdc THREADS=$(HANDOFF_THREADS) \
                   HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STAGE=$(HANDOFF_LANE_STAGE)
HANDOFF_CHIP_ENV = $(CHIP_ENV) SHIFT_SDC_FILE=constraints/scn_chip.shift.sdc THREADS=$(HANDOFF_THREADS) \
                   HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STAGE=$(HANDOFF_CHIP_STAGE)

.PHONY: handoff-views handoff-lane handoff-chip handoff-density spare-list

# The views of the levels in CHIP_DIR and LANE_DIR. make handoff gives them
# the release's folders.
handoff-views: handoff-lane handoff-chip spare-list
	@missing=; for file in $(HANDOFF_FILES); do test -s $(HANDOFF_DIR)/$$file || missing="$$missing $$file"; done; \
	  test -z "$$missing" || { echo "handoff: not written:$$missing"; exit 1; }
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES) > SHA256SUMS
	@ls -l $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

# The lane's timing views are the ones the chip was built and signed off
# with, so they are copied rather than written again
handoff-lane:
	$(call handoff_require,$(HANDOFF_LANE_INPUTS))
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_LANE_ENV) CORNERS=typ HANDOFF_STEP=layout \
	  $(call run_pnr,flow/handoff.tcl,$(HANDOFF_LOGS)/scn_lane_layout.log)
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_LANE_ENV) CORNERS=typ HANDOFF_STEP=mode MODE=$$mode \
	    $(call run_pnr,flow/handoff.tcl,$(HANDOFF_LOGS)/scn_lane_$$mode.log); \
	done
	$(PYTHON) scripts/lane_antenna.py --def $(LANE_DIR)/scn_lane.def --cell-lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --lef $(LANE_DIR)/scn_lane.lef --out $(HANDOFF_DIR)/scn_lane.lef --report $(HANDOFF_LOGS)/scn_lane_antenna.rpt
	cp $(LANE_VIEWS) $(LANE_DIR)/scn_lane.gds $(HANDOFF_DIR)/

# ----------------------------------------------------------------------------
# Chip
# ----------------------------------------------------------------------------

# One session per corner, because with several corners loaded the fast view
# takes the slow clock-to-output
handoff-chip:
	$(call handoff_require,$(HANDOFF_CHIP_INPUTS))
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_CHIP_ENV) CORNERS=typ HANDOFF_STEP=layout \
	  $(call run_pnr,flow/handoff.tcl,$(HANDOFF_LOGS)/scn_chip_layout.log)
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_CHIP_ENV) CORNERS=typ HANDOFF_STEP=mode MODE=$$mode \
	    $(call run_pnr,flow/handoff.tcl,$(HANDOFF_LOGS)/scn_chip_$$mode.log); \
	done
	for corner in slow typ fast; do \
	  $(HANDOFF_CHIP_ENV) CORNERS=$$corner HANDOFF_STEP=corner \
	    $(call run_pnr,flow/handoff.tcl,$(HANDOFF_LOGS)/scn_chip_$$corner.log); \
	done
	cp $(CHIP_DIR)/scn_chip.gds $(HANDOFF_DIR)/

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each level's spares with their places and tie nets, for metal-only ECOs.
# A level without spares, or with a spare that drives a net and is not in
# the ECO's list of the spares it took, fails.
SPARE_USED ?=

spare-list:
	$(call handoff_require,$(LANE_DIR)/scn_lane.def $(CHIP_DIR)/scn_chip.def)
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/spare_list.py --def $(LANE_DIR)/scn_lane.def --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --out $(HANDOFF_DIR)/scn_lane_spares.csv
	$(PYTHON) scripts/spare_list.py --def $(CHIP_DIR)/scn_chip.def --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --out $(HANDOFF_DIR)/scn_chip_spares.csv $(if $(SPARE_USED),--used $(SPARE_USED))

# ----------------------------------------------------------------------------
# Fill density
# ----------------------------------------------------------------------------

# Reads the density deck's report of a finished sign-off run of the chip
handoff-density:
	$(PYTHON) scripts/fill_density.py --run $(HANDOFF_SIGNOFF) --doc doc/handoff.rst
