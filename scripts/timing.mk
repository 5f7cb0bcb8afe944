# ============================================================================
# timing.mk
# Flat timing, bank table and clock report runs
# ============================================================================

# Included by the Makefile or run alone with make -f scripts/timing.mk

export FLOW_HOME ?= /opt/orfs/flow

STA            ?= sta -no_init -exit
OPENROAD       ?= openroad -no_init -exit
TIMING_DIR     ?= build/timing
TIMING_FLOW    ?= build/flow
TIMING_MODES   ?= func shift
TIMING_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
TIMING_LEF     = $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Routed views; a % in a parasitics path stands for the corner
FINAL_CHIP_NETLIST ?= $(TIMING_FLOW)/scn_chip/scn_chip.v
FINAL_LANE_NETLIST ?= $(TIMING_FLOW)/scn_lane/scn_lane.v
FINAL_CHIP_SPEF    ?= $(TIMING_FLOW)/scn_chip/scn_chip_%.spef
FINAL_LANE_SPEF    ?= $(TIMING_FLOW)/scn_lane/scn_lane_%.spef
FINAL_CHIP_DEF     ?= $(TIMING_FLOW)/scn_chip/scn_chip.def
FINAL_LANE_DEF     ?= $(TIMING_FLOW)/scn_lane/scn_lane.def
FINAL_LANE_LEF     ?= $(TIMING_FLOW)/scn_lane/scn_lane.lef

# Placed layouts, timed with ideal clocks and wires estimated from placement
PLACED_CHIP_DEF     ?= $(TIMING_FLOW)/scn_chip/chip_7_place.def
PLACED_LANE_DEF     ?= $(TIMING_FLOW)/scn_lane/lane_5_place.def
PLACED_LANE_NETLIST ?= $(TIMING_FLOW)/scn_lane/lane_5_place.v
PLACED_LANE_LEF     ?= $(TIMING_FLOW)/scn_lane/scn_lane.lef
PLACED_DIR          = $(TIMING_DIR)/placed

# The estimate leaves out the nets between the top ports and their pads,
# one for each of the 44 signal pads
PLACED_UNANNOTATED ?= 44

chip_lefs = $(TIMING_LEF)/sg13g2_io.lef $(TIMING_LEF)/bondpad_70x70.lef \
            $(TIMING_LEF)/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef $(1)
util_lefs = $(TIMING_LEF)/sg13g2_tech.lef $(TIMING_LEF)/sg13g2_stdcell.lef $(call chip_lefs,$(1))

FINAL_ENV  = CHIP_NETLIST=$(FINAL_CHIP_NETLIST) LANE_NETLIST=$(FINAL_LANE_NETLIST) \
             CHIP_SPEF=$(FINAL_CHIP_SPEF) LANE_SPEF=$(FINAL_LANE_SPEF) CLOCK_TREE_BUILT=1
FINAL_UTIL = CHIP_DEF=$(FINAL_CHIP_DEF) LANE_DEF=$(FINAL_LANE_DEF) UTIL_LEFS="$(call util_lefs,$(FINAL_LANE_LEF))"

PLACED_ENV  = CHIP_NETLIST=$(PLACED_DIR)/scn_chip.v LANE_NETLIST=$(PLACED_LANE_NETLIST) \
              CHIP_SPEF=$(PLACED_DIR)/scn_chip_estimate.spef LANE_SPEF=$(PLACED_DIR)/scn_lane_estimate.spef \
              CLOCK_TREE_BUILT=0 UNANNOTATED_LIMIT=$(PLACED_UNANNOTATED)
PLACED_UTIL = CHIP_DEF=$(PLACED_CHIP_DEF) LANE_DEF=$(PLACED_LANE_DEF) \
              UTIL_LEFS="$(call util_lefs,$(PLACED_LANE_LEF))"

# ----------------------------------------------------------------------------
# Session runs
# ----------------------------------------------------------------------------

# sessions SCRIPT,PREFIX,DIR,SETTINGS
# One session per corner and mode, with every % in SETTINGS replaced by the
# corner. Each run's last VERDICT line and exit code go to PREFIX.verdicts,
# and the recipe fails unless every run passed.
define sessions
	@mkdir -p $(3)
	@rm -f $(3)/$(2).verdicts $(3)/$(2).times
	@for corner in $(TIMING_CORNERS); do for mode in $(TIMING_MODES); do \
	  name=$(2)_$${mode}_$${corner}; \
	  /usr/bin/time -q -f "$$name %e s" -a -o $(3)/$(2).times \
	  env CORNER=$$corner MODE=$$mode SDC_FILE=constraints/scn_chip.$$mode.sdc REPORT=$(3)/$$name.rpt \
	  $(subst %,$$corner,$(4)) $(STA) $(1) > $(3)/$$name.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -h '^VERDICT' $(3)/$$name.rpt 2>/dev/null | tail -1); \
	  echo "$${verdict:-VERDICT FAIL $$name gave no verdict} (exit $$status)" >> $(3)/$(2).verdicts; \
	done; done
	@cat $(3)/$(2).verdicts
	@! grep -v -q 'VERDICT PASS.*(exit 0)$$' $(3)/$(2).verdicts
endef

# bank_table DIR,DEF,LANE_LEF
# Reads the functional reports of the slow and fast corners in DIR, so
# flat-timing runs first.
define bank_table
	SETUP_REPORT=$(1)/flat_func_slow_1p08V_125C.rpt HOLD_REPORT=$(1)/flat_func_fast_1p32V_m40C.rpt \
	  BANK_DEF=$(2) BANK_LEFS="$(call chip_lefs,$(3))" TABLE=$(1)/bank_table.rst \
	  $(OPENROAD) scripts/bank_table.tcl > $(1)/bank_table.log 2>&1 || { tail -1 $(1)/bank_table.log; exit 1; }
	@tail -1 $(1)/bank_table.log
endef

.PHONY: flat-timing bank-table clock-report placed-views flat-timing-placed bank-table-placed \
        clock-report-placed timing-bad-inputs clock-report-bad-inputs

flat-timing:
	$(call sessions,scripts/flat_timing.tcl,flat,$(TIMING_DIR),$(FINAL_ENV))

# The clock report also covers the typical corner, where sign-off judges
# port skew as well
clock-report: TIMING_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
clock-report:
	$(call sessions,scripts/clock_report.tcl,clock,$(TIMING_DIR),$(FINAL_ENV) $(FINAL_UTIL))

bank-table:
	$(call bank_table,$(TIMING_DIR),$(FINAL_CHIP_DEF),$(FINAL_LANE_LEF))

# ----------------------------------------------------------------------------
# Placed layouts
# ----------------------------------------------------------------------------

placed-views:
	@mkdir -p $(PLACED_DIR)
	VIEW_DEF=$(PLACED_CHIP_DEF) VIEW_LEFS="$(call chip_lefs,$(PLACED_LANE_LEF))" \
	  VIEW_NETLIST=$(PLACED_DIR)/scn_chip.v VIEW_SPEF=$(PLACED_DIR)/scn_chip_estimate.spef \
	  $(OPENROAD) scripts/placed_views.tcl > $(PLACED_DIR)/scn_chip_views.log 2>&1
	VIEW_DEF=$(PLACED_LANE_DEF) VIEW_LEFS= \
	  VIEW_NETLIST=$(PLACED_DIR)/scn_lane.v VIEW_SPEF=$(PLACED_DIR)/scn_lane_estimate.spef \
	  $(OPENROAD) scripts/placed_views.tcl > $(PLACED_DIR)/scn_lane_views.log 2>&1

flat-timing-placed: placed-views
	$(call sessions,scripts/flat_timing.tcl,flat,$(PLACED_DIR),$(PLACED_ENV))

clock-report-placed: placed-views
	$(call sessions,scripts/clock_report.tcl,clock,$(PLACED_DIR),$(PLACED_ENV) $(PLACED_UTIL))

bank-table-placed:
	$(call bank_table,$(PLACED_DIR),$(PLACED_CHIP_DEF),$(PLACED_LANE_LEF))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each run below must fail: the shift clock cut from 40 to 20 ns at the
# fast corner, which passes at 40 ns, a lane SPEF that does not exist, a
# bank table without its fast report, a bank table whose slow report times
# no request from the correlator to u_bank_03 (as an empty requester
# pattern leaves it), and a clock report that takes the untreed placed
# netlist for a built tree.
BAD_DIR = $(TIMING_DIR)/bad
BAD_RUN = CORNER=slow_1p08V_125C MODE=func SDC_FILE=constraints/scn_chip.func.sdc $(PLACED_ENV)

timing-bad-inputs: placed-views
	@mkdir -p $(BAD_DIR)
	sed 's/^set shift_period .*/set shift_period 20.0/' constraints/scn_chip.shift.sdc > $(BAD_DIR)/cut_period.sdc
	! $(BAD_RUN) CORNER=fast_1p32V_m40C MODE=shift SDC_FILE=$(BAD_DIR)/cut_period.sdc REPORT=$(BAD_DIR)/cut_period.rpt \
	  $(STA) scripts/flat_timing.tcl > $(BAD_DIR)/cut_period.log 2>&1
	grep '^VERDICT' $(BAD_DIR)/cut_period.rpt
	! $(BAD_RUN) LANE_SPEF=$(BAD_DIR)/missing.spef REPORT=$(BAD_DIR)/missing_spef.rpt \
	  $(STA) scripts/flat_timing.tcl > $(BAD_DIR)/missing_spef.log 2>&1
	grep '^VERDICT' $(BAD_DIR)/missing_spef.rpt
	! SETUP_REPORT=$(PLACED_DIR)/flat_func_slow_1p08V_125C.rpt HOLD_REPORT=$(BAD_DIR)/missing.rpt \
	  BANK_DEF=$(PLACED_CHIP_DEF) BANK_LEFS="$(call chip_lefs,$(PLACED_LANE_LEF))" TABLE=$(BAD_DIR)/bank_table.rst \
	  $(OPENROAD) scripts/bank_table.tcl > $(BAD_DIR)/bank_table.log 2>&1
	tail -1 $(BAD_DIR)/bank_table.log
	sed -E 's/^(u_bank_03 +COR +request) .*/\1 none none/' $(PLACED_DIR)/flat_func_slow_1p08V_125C.rpt \
	  > $(BAD_DIR)/no_leg.rpt
	! SETUP_REPORT=$(BAD_DIR)/no_leg.rpt HOLD_REPORT=$(PLACED_DIR)/flat_func_fast_1p32V_m40C.rpt \
	  BANK_DEF=$(PLACED_CHIP_DEF) BANK_LEFS="$(call chip_lefs,$(PLACED_LANE_LEF))" TABLE=$(BAD_DIR)/no_leg.rst \
	  $(OPENROAD) scripts/bank_table.tcl > $(BAD_DIR)/no_leg.log 2>&1
	tail -1 $(BAD_DIR)/no_leg.log
	! $(BAD_RUN) CLOCK_TREE_BUILT=1 CHIP_DEF=$(PLACED_CHIP_DEF) LANE_DEF=$(PLACED_LANE_DEF) \
	  UTIL_LEFS="$(call util_lefs,$(PLACED_LANE_LEF))" REPORT=$(BAD_DIR)/untreed.rpt \
	  $(STA) scripts/clock_report.tcl > $(BAD_DIR)/untreed.log 2>&1
	grep '^VERDICT' $(BAD_DIR)/untreed.rpt

# The clock report of the routed chip must fail with its skew budget cut to
# 10 ps
clock-report-bad-inputs:
	@mkdir -p $(BAD_DIR)
	! CORNER=slow_1p08V_125C MODE=func SDC_FILE=constraints/scn_chip.func.sdc \
	  $(subst %,slow_1p08V_125C,$(FINAL_ENV) $(FINAL_UTIL)) CLOCK_SKEW_BUDGET=0.01 REPORT=$(BAD_DIR)/cut_budget.rpt \
	  $(STA) scripts/clock_report.tcl > $(BAD_DIR)/cut_budget.log 2>&1
	grep '^VERDICT' $(BAD_DIR)/cut_budget.rpt
