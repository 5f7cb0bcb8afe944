# ============================================================================
# Makefile
# Synthesis and layout of the lane and the chip
# ============================================================================

include tools/tools.mk

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# Placement and routing repeat exactly only at one thread count, so it is
# fixed here and cannot be set from the command line
override THREADS = 8
PYTHON       ?= python3
BUILD        ?= build/flow
RTL_DIR      ?= rtl
OPENROAD     ?= openroad -no_init -exit

LANE_DIR     = $(BUILD)/scn_lane
CHIP_DIR     = $(BUILD)/scn_chip

LANE_MODULES = scn_lane scn_nco scn_nco_table scn_mixer scn_cic scn_fir scn_clock_gate
LANE_RTL     = $(wildcard $(RTL_DIR)/scn_pkg.sv) $(patsubst %,$(RTL_DIR)/%.sv,$(LANE_MODULES))
CHIP_RTL     ?= $(shell cat $(RTL_DIR)/scn_chip.f)

LANE_SDC     = constraints/scn_lane.func.sdc
CHIP_SDC     = constraints/scn_chip.func.sdc

LANE_ENV     = LEVEL=scn_lane BUILD_DIR=$(LANE_DIR) THREADS=$(THREADS) SDC_FILE=$(LANE_SDC) \
               NETLIST=$(LANE_DIR)/synth.v
LANE_LATE_ENV = $(LANE_ENV) CORNERS="slow fast" SHIFT_SDC_FILE=constraints/scn_lane.shift.sdc DECAP_BUDGET=$(DECAP_BUDGET)
CHIP_ENV     = LEVEL=scn_chip BUILD_DIR=$(CHIP_DIR) THREADS=$(THREADS) SDC_FILE=$(CHIP_SDC) \
               NETLIST=$(CHIP_DIR)/synth.v LANE_LEF=$(LANE_DIR)/scn_lane.lef \
               LANE_LIB=$(LANE_DIR)/scn_lane_slow_1p08V_125C.lib
CHIP_LATE_ENV = $(CHIP_ENV) CORNERS="slow fast" SHIFT_SDC_FILE=constraints/scn_chip.shift.sdc DECAP_BUDGET=$(DECAP_BUDGET)
# Decap budget per region, which the route stages place. Release 2.0's is
# estimated until its layout has a sign-off power run (make decap-estimate);
# runs/decap_budget.csv is that of releases 1.0 to 1.2.
DECAP_BUDGET ?= runs/decap_budget_2_0.csv

CHIP_ELECTRICAL_ENV = $(CHIP_ENV) CORNERS="slow typ fast" SHIFT_SDC_FILE=constraints/scn_chip.shift.sdc

# The routed chip's netlist is the last ECO stage's
EQUIV_CHIP_STAGE ?= chip_11_electrical

include tools/equiv.mk
include tools/gate_sim.mk

.PHONY: gate unit ci equiv all final gds density cts-chip views-lane synth-lane synth-chip floorplan-lane floorplan-chip place-lane place-chip place \
        route-lane route-chip route picture picture-lane picture-chip picture-congestion picture-routed check versions clean FORCE

all: place

# Flat timing, bank table and clock report on the routed levels
FINAL_CHIP_SPEF ?= $(CHIP_DIR)/scn_chip.spef
FINAL_LANE_SPEF ?= $(LANE_DIR)/scn_lane.spef
include scripts/timing.mk
include scripts/handoff.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their dates.
# Its stamp holds their sha256 sums and is rewritten only when a sum changes.
# The sums go to a file of the shell's own, since parts of make signoff that
# run side by side check the same stamps.
digest = @mkdir -p $(@D); sha256sum $(1) > $@.$$$$.new; \
         if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

FLOW_COMMON = flow/setup.tcl tools/tools.mk

# stage DIR,NAME,PREVIOUS,SCRIPT,ENV,EXTRA_INPUTS
# The previous stage is taken by its DEF, whose content repeats from run to run.
define stage
$(1)/$(2).sha: $(1)/$(3).odb FORCE
	$$(call digest,$(1)/$(3).def $(4) $(6) $(FLOW_COMMON))

$(1)/$(2).odb: $(1)/$(2).sha
	$$($(5)) $$(call run_pnr,$(4),$(1)/$(2).log)
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth-lane: $(LANE_DIR)/synth.v
synth-chip: $(CHIP_DIR)/synth.v

$(LANE_DIR)/synth.sha: FORCE
	$(call digest,$(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) tools/tools.mk)

$(LANE_DIR)/synth.v: $(LANE_DIR)/synth.sha
	$(call run_synth,scn_lane,$(LANE_RTL),$(LANE_SDC),$@,) > $(@D)/synth.log 2>&1

$(CHIP_DIR)/synth.sha: FORCE
	$(call digest,$(RTL_DIR)/scn_chip.f $(CHIP_RTL) $(CHIP_SDC) $(SYNTH_SCRIPT) tools/tools.mk views/bondpad_70x70.lib)

$(CHIP_DIR)/synth.v: $(CHIP_DIR)/synth.sha
	$(call run_synth,scn_chip,$(CHIP_RTL),$(CHIP_SDC),$@,scn_lane) > $(@D)/synth.log 2>&1

# ----------------------------------------------------------------------------
# Lane layout
# ----------------------------------------------------------------------------

floorplan-lane: $(LANE_DIR)/lane_1_floorplan.odb
place-lane: $(LANE_DIR)/lane_5_place.odb
route-lane: $(LANE_DIR)/lane_7_route.odb

$(LANE_DIR)/lane_1_floorplan.sha: $(LANE_DIR)/synth.v FORCE
	$(call digest,$(LANE_DIR)/synth.v $(LANE_SDC) flow/lane_floorplan.tcl $(FLOW_COMMON))

$(LANE_DIR)/lane_1_floorplan.odb: $(LANE_DIR)/lane_1_floorplan.sha
	$(LANE_ENV) $(call run_pnr,flow/lane_floorplan.tcl,$(LANE_DIR)/lane_1_floorplan.log)

$(eval $(call stage,$(LANE_DIR),lane_2_pins,lane_1_floorplan,flow/lane_pins.tcl,LANE_ENV,$(LANE_SDC)))
$(eval $(call stage,$(LANE_DIR),lane_3_scan,lane_2_pins,flow/lane_scan.tcl,LANE_ENV,$(LANE_SDC) flow/scan.tcl))
$(eval $(call stage,$(LANE_DIR),lane_4_grid,lane_3_scan,flow/lane_grid.tcl,LANE_ENV,$(LANE_SDC)))
$(eval $(call stage,$(LANE_DIR),lane_5_place,lane_4_grid,flow/lane_place.tcl,LANE_ENV,$(LANE_SDC) flow/scan.tcl flow/buffer_tree.tcl flow/spares.tcl))
$(eval $(call stage,$(LANE_DIR),lane_6_cts,lane_5_place,flow/lane_cts.tcl,LANE_LATE_ENV,$(LANE_SDC) constraints/scn_lane.shift.sdc))
$(eval $(call stage,$(LANE_DIR),lane_7_route,lane_6_cts,flow/lane_route.tcl,LANE_LATE_ENV,$(LANE_SDC) constraints/scn_lane.shift.sdc flow/route_capacity.tcl flow/decap.tcl $(DECAP_BUDGET)))

# Netlist, DEF, abstract and parasitics of the routed lane
LANE_FINAL = $(LANE_DIR)/scn_lane.v $(LANE_DIR)/scn_lane.def $(LANE_DIR)/scn_lane.lef $(LANE_DIR)/scn_lane.spef

$(LANE_DIR)/lane_final.sha: $(LANE_DIR)/lane_7_route.odb FORCE
	$(call digest,$(LANE_DIR)/lane_7_route.def flow/lane_final.tcl $(LANE_SDC) constraints/scn_lane.shift.sdc $(FLOW_COMMON))

$(LANE_DIR)/scn_lane.lef: $(LANE_DIR)/lane_final.sha
	$(LANE_LATE_ENV) $(call run_pnr,flow/lane_final.tcl,$(LANE_DIR)/lane_final.log)

$(filter-out %.lef,$(LANE_FINAL)): $(LANE_DIR)/scn_lane.lef

# Timing views of the routed lane, one session per corner
LANE_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LANE_VIEWS   = $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/scn_lane_$(corner).lib)

$(LANE_DIR)/lane_views.sha: $(LANE_DIR)/scn_lane.lef FORCE
	$(call digest,$(LANE_DIR)/lane_7_route.def $(LANE_DIR)/scn_lane.spef flow/lane_views.tcl $(LANE_SDC) $(FLOW_COMMON))

$(LANE_DIR)/scn_lane_%.lib: $(LANE_DIR)/lane_views.sha
	$(LANE_ENV) CORNER=$* $(call run_pnr,flow/lane_views.tcl,$(LANE_DIR)/lane_views_$*.log)

views-lane: $(LANE_DIR)/scn_lane.lef $(LANE_VIEWS)

# ----------------------------------------------------------------------------
# Chip layout
# ----------------------------------------------------------------------------

floorplan-chip: $(CHIP_DIR)/chip_1_floorplan.odb
place-chip: $(CHIP_DIR)/chip_7_place.odb
cts-chip: $(CHIP_DIR)/chip_8_cts.odb
route-chip: $(CHIP_DIR)/chip_11_electrical.odb

$(CHIP_DIR)/chip_1_floorplan.sha: $(CHIP_DIR)/synth.v $(LANE_DIR)/scn_lane.lef $(LANE_VIEWS) FORCE
	$(call digest,$(CHIP_DIR)/synth.v $(LANE_DIR)/scn_lane.lef $(LANE_VIEWS) $(CHIP_SDC) flow/chip_floorplan.tcl $(FLOW_COMMON))

$(CHIP_DIR)/chip_1_floorplan.odb: $(CHIP_DIR)/chip_1_floorplan.sha
	$(CHIP_ENV) $(call run_pnr,flow/chip_floorplan.tcl,$(CHIP_DIR)/chip_1_floorplan.log)

# Every chip stage reads the lane's abstract and timing views
LANE_HANDOFF = $(LANE_DIR)/scn_lane.lef $(LANE_VIEWS)

$(eval $(call stage,$(CHIP_DIR),chip_2_pads,chip_1_floorplan,flow/chip_pads.tcl,CHIP_ENV,$(CHIP_SDC) $(LANE_HANDOFF)))
$(eval $(call stage,$(CHIP_DIR),chip_3_macros,chip_2_pads,flow/chip_macros.tcl,CHIP_ENV,$(CHIP_SDC) $(LANE_HANDOFF)))
$(eval $(call stage,$(CHIP_DIR),chip_4_tapcell,chip_3_macros,flow/chip_tapcell.tcl,CHIP_ENV,$(CHIP_SDC) $(LANE_HANDOFF)))
$(eval $(call stage,$(CHIP_DIR),chip_5_scan,chip_4_tapcell,flow/chip_scan.tcl,CHIP_ENV,$(CHIP_SDC) flow/scan.tcl $(LANE_HANDOFF)))
$(eval $(call stage,$(CHIP_DIR),chip_6_grid,chip_5_scan,flow/chip_grid.tcl,CHIP_ENV,$(CHIP_SDC) $(LANE_HANDOFF)))
$(eval $(call stage,$(CHIP_DIR),chip_7_place,chip_6_grid,flow/chip_place.tcl,CHIP_ENV,$(CHIP_SDC) flow/scan.tcl flow/buffer_tree.tcl flow/spares.tcl $(LANE_DIR)/scan_chains.rpt $(LANE_HANDOFF)))
$(eval $(call stage,$(CHIP_DIR),chip_8_cts,chip_7_place,flow/chip_cts.tcl,CHIP_LATE_ENV,$(CHIP_SDC) constraints/scn_chip.shift.sdc flow/scan.tcl flow/buffer_tree.tcl flow/lockup.tcl flow/eco.tcl $(LANE_HANDOFF)))
$(eval $(call stage,$(CHIP_DIR),chip_9_route,chip_8_cts,flow/chip_route.tcl,CHIP_LATE_ENV,$(CHIP_SDC) constraints/scn_chip.shift.sdc flow/route_capacity.tcl flow/buffer_tree.tcl flow/eco.tcl flow/decap.tcl $(DECAP_BUDGET) $(LANE_HANDOFF)))
$(eval $(call stage,$(CHIP_DIR),chip_10_eco,chip_9_route,flow/chip_eco.tcl,CHIP_LATE_ENV,$(CHIP_SDC) constraints/scn_chip.shift.sdc flow/route_capacity.tcl flow/eco.tcl $(LANE_HANDOFF)))
$(eval $(call stage,$(CHIP_DIR),chip_11_electrical,chip_10_eco,flow/chip_electrical.tcl,CHIP_ELECTRICAL_ENV,$(CHIP_SDC) constraints/scn_chip.shift.sdc flow/route_capacity.tcl flow/eco.tcl $(LANE_HANDOFF)))

# Netlist, DEF and parasitics of the routed chip
$(CHIP_DIR)/chip_final.sha: $(CHIP_DIR)/chip_11_electrical.odb FORCE
	$(call digest,$(CHIP_DIR)/chip_11_electrical.def $(LANE_HANDOFF) flow/chip_final.tcl $(CHIP_SDC) constraints/scn_chip.shift.sdc $(FLOW_COMMON))

$(CHIP_DIR)/scn_chip.spef: $(CHIP_DIR)/chip_final.sha
	$(CHIP_LATE_ENV) $(call run_pnr,flow/chip_final.tcl,$(CHIP_DIR)/chip_final.log)

$(CHIP_DIR)/scn_chip.v $(CHIP_DIR)/scn_chip.def: $(CHIP_DIR)/scn_chip.spef

place: place-lane place-chip
route: route-lane route-chip
final: $(LANE_FINAL) $(CHIP_DIR)/scn_chip.spef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_KLAYOUT  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_SCRIPTS  = scripts/def_to_gds.py scripts/fill_gds.py
GDS_THREADS  ?= 4

gds: $(LANE_DIR)/scn_lane.gds $(CHIP_DIR)/scn_chip.gds

# The lane is filled up to TopMetal1, its highest layer
$(LANE_DIR)/scn_lane.gds: $(LANE_DIR)/scn_lane.def $(GDS_SCRIPTS)
	$(PYTHON) scripts/def_to_gds.py --def $< \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --out $(LANE_DIR)/scn_lane_merged.gds > $(LANE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/gds.log; exit 1; }
	$(PYTHON) scripts/fill_gds.py --gds $(LANE_DIR)/scn_lane_merged.gds --out $@ --threads $(GDS_THREADS) \
	  --top-metal TopMetal1 >> $(LANE_DIR)/gds.log 2>&1 || { tail -20 $(LANE_DIR)/gds.log; exit 1; }

# chip_gds FOLDER: the seal ring follows the die of the DEF, and fill stays
# inside it
define chip_gds
	$(PYTHON) scripts/def_to_gds.py --def $(1)/scn_chip.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHIP_LEFS) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
	        $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds \
	        $(LANE_DIR)/scn_lane.gds \
	  --out $(1)/scn_chip_merged.gds > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	die=$$(awk '/^UNITS DISTANCE MICRONS/ {u = $$4} /^DIEAREA/ {printf "-rd offset_x=%g -rd offset_y=%g -rd width=%g -rd height=%g", \
	  $$3/u, $$4/u, ($$7-$$3)/u, ($$8-$$4)/u; exit}' $(1)/scn_chip.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py $$die \
	  -rd input=$(1)/scn_chip_merged.gds -rd output=$(1)/scn_chip_sealed.gds >> $(1)/gds.log 2>&1 \
	  || { tail -20 $(1)/gds.log; exit 1; }
	$(PYTHON) scripts/fill_gds.py --seal-ring --gds $(1)/scn_chip_sealed.gds --out $(1)/scn_chip.gds --threads $(GDS_THREADS) \
	  >> $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
endef

$(CHIP_DIR)/scn_chip.gds: $(CHIP_DIR)/scn_chip.def $(LANE_DIR)/scn_lane.gds $(GDS_SCRIPTS)
	$(call chip_gds,$(CHIP_DIR))

# The kit's density rules on the chip's fill
density: $(CHIP_DIR)/scn_chip.gds
	$(PYTHON) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$< --topcell=scn_chip --density_only \
	  --density_thr=$(GDS_THREADS) --run_dir=$(CHIP_DIR)/density > $(CHIP_DIR)/density.log 2>&1

# ----------------------------------------------------------------------------
# Pictures and checks
# ----------------------------------------------------------------------------

PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHIP_LEFS    = $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
               $(PLATFORM_LEF)/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef $(LANE_DIR)/scn_lane.lef

picture: picture-lane picture-chip picture-congestion picture-routed

# picture DEF,LEFS,UM_PER_PIXEL,PNG: drawn large, since cells under a pixel
# are left out, then scaled down to 600 pixels
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_LEFS="$(2)" PICTURE_RESOLUTION=$(3) \
            PICTURE_PNG=$(basename $(1)).png $(OPENROAD) scripts/layout_picture.tcl > $(basename $(1)).picture.log 2>&1 && \
          QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(basename $(1)).png -rd target=$(4) -rd size=600 \
            -r scripts/shrink_picture.py

picture-lane: $(LANE_DIR)/lane_5_place.odb
	@mkdir -p doc/images
	$(call picture,$(LANE_DIR)/lane_5_place.def,,0.4,doc/images/scn_lane_placed.png)

# The routed levels, with their signal wires. A release's pictures take
# its own names (ROUTED_NAME=2_0 gives scn_chip_2_0_routed.png).
ROUTED_NAME ?=
routed_png   = doc/images/$(1)$(if $(ROUTED_NAME),_$(ROUTED_NAME))_routed.png

picture-routed: $(LANE_DIR)/scn_lane.def $(CHIP_DIR)/scn_chip.def
	@mkdir -p doc/images
	$(call picture,$(LANE_DIR)/scn_lane.def,,0.4,$(call routed_png,scn_lane))
	$(call picture,$(CHIP_DIR)/scn_chip.def,$(CHIP_LEFS),3,$(call routed_png,scn_chip))

picture-chip: $(CHIP_DIR)/chip_7_place.odb
	@mkdir -p doc/images
	$(call picture,$(CHIP_DIR)/chip_7_place.def,$(CHIP_LEFS),3,doc/images/scn_chip_placed.png)

picture-congestion: $(CHIP_DIR)/chip_9_route.odb
	@mkdir -p doc/images
	python3 scripts/congestion_map.py --def $(CHIP_DIR)/chip_9_route.def --guides $(CHIP_DIR)/chip_9_route.guide \
	  --report $(CHIP_DIR)/chip_route.congestion.rpt --lef $(CHIP_LEFS) --png doc/images/scn_chip_congestion.png

# Decap by region against the budget of the specification, both levels
DECAP_DIR ?= $(BUILD)/decap

.PHONY: decap-report route-overflow
decap-report:
	@mkdir -p $(DECAP_DIR)
	$(PYTHON) scripts/decap_report.py --def $(LANE_DIR)/scn_lane.def --budget $(DECAP_BUDGET) \
	  > $(DECAP_DIR)/scn_lane.rpt; lane=$$?; \
	$(PYTHON) scripts/decap_report.py --def $(CHIP_DIR)/scn_chip.def --lane-def $(LANE_DIR)/scn_lane.def \
	  --budget $(DECAP_BUDGET) > $(DECAP_DIR)/scn_chip.rpt; chip=$$?; \
	cat $(DECAP_DIR)/scn_lane.rpt $(DECAP_DIR)/scn_chip.rpt; test $$lane -eq 0 -a $$chip -eq 0

# The budget comes from a sign-off run's power per instance of both levels
# and its layout (runs/decap_budget.csv names the run). Give that run's
# build and sign-off folders.
DECAP_RUN_BUILD   ?= build/flow
DECAP_RUN_SIGNOFF ?= build/signoff

.PHONY: decap-budget
decap-budget:
	$(PYTHON) scripts/decap_budget.py --power $(DECAP_RUN_SIGNOFF)/scn_chip/power/instances.tsv \
	  --lane-power $(DECAP_RUN_SIGNOFF)/scn_lane/power/instances.tsv \
	  --chip-def $(DECAP_RUN_BUILD)/scn_chip/scn_chip.def --lane-def $(DECAP_RUN_BUILD)/scn_lane/scn_lane.def \
	  --report $(DECAP_RUN_SIGNOFF)/scn_chip/report.json --run "$(DECAP_RUN)" --csv $(DECAP_BUDGET)

# A layout with no sign-off power of its own is judged against a budget
# estimated from another run's power per instance, mapped onto it by name
ESTIMATE_SIGNOFF ?= build/signoff
ESTIMATE_DIR     ?= $(BUILD)/decap_estimate

.PHONY: decap-estimate
decap-estimate: $(CHIP_DIR)/chip_9_route.odb
	@mkdir -p $(ESTIMATE_DIR)
	$(PYTHON) scripts/map_power.py --power $(ESTIMATE_SIGNOFF)/scn_lane/power/instances.tsv \
	  --def $(LANE_DIR)/lane_7_route.def --out $(ESTIMATE_DIR)/lane_instances.tsv
	$(PYTHON) scripts/map_power.py --power $(ESTIMATE_SIGNOFF)/$(ESTIMATE_CHIP)/power/instances.tsv \
	  --def $(CHIP_DIR)/chip_9_route.def --out $(ESTIMATE_DIR)/chip_instances.tsv
	$(PYTHON) scripts/decap_budget.py --power $(ESTIMATE_DIR)/chip_instances.tsv \
	  --lane-power $(ESTIMATE_DIR)/lane_instances.tsv --chip-def $(CHIP_DIR)/chip_9_route.def \
	  --lane-def $(LANE_DIR)/lane_7_route.def --estimate "an estimate, power of $(ESTIMATE_SIGNOFF) mapped by name" \
	  --csv $(ESTIMATE_DIR)/budget.csv > $(ESTIMATE_DIR)/budget.log
	$(PYTHON) scripts/decap_report.py --def $(LANE_DIR)/lane_7_route.def --budget $(ESTIMATE_DIR)/budget.csv \
	  > $(ESTIMATE_DIR)/scn_lane.rpt; lane=$$?; \
	$(PYTHON) scripts/decap_report.py --def $(CHIP_DIR)/chip_9_route.def --lane-def $(LANE_DIR)/lane_7_route.def \
	  --budget $(ESTIMATE_DIR)/budget.csv > $(ESTIMATE_DIR)/scn_chip.rpt; chip=$$?; \
	cat $(ESTIMATE_DIR)/scn_lane.rpt $(ESTIMATE_DIR)/scn_chip.rpt; test $$lane -eq 0 -a $$chip -eq 0

ESTIMATE_CHIP ?= scn_chip

# Overflow per layer of the route stage's last global route
route-overflow:
	$(PYTHON) scripts/route_overflow.py --zero --csv $(CHIP_DIR)/chip_route.overflow.csv $(CHIP_DIR)/chip_9_route.log

# Bonding list of the routed chip
BONDING_DEF ?= $(CHIP_DIR)/scn_chip.def

.PHONY: bonding
bonding: $(BONDING_DEF)
	$(PYTHON) scripts/bonding_list.py --def $(BONDING_DEF) --lef $(PLATFORM_LEF)/sg13g2_io.lef \
	  $(PLATFORM_LEF)/bondpad_70x70.lef --out doc/bonding.rst

check: $(LANE_DIR)/lane_5_place.odb $(CHIP_DIR)/chip_7_place.odb
	CHECK_LEVEL=scn_lane CHECK_DEF=$(LANE_DIR)/lane_5_place.def CHECK_LEFS= \
	  CHECK_FLOORPLAN_SCRIPT=flow/lane_floorplan.tcl $(OPENROAD) scripts/check_floorplan.tcl; \
	lane=$$?; \
	CHECK_LEVEL=scn_chip CHECK_DEF=$(CHIP_DIR)/chip_7_place.def CHECK_LEFS="$(CHIP_LEFS)" \
	  CHECK_FLOORPLAN_SCRIPT=flow/chip_floorplan.tcl $(OPENROAD) scripts/check_floorplan.tcl; \
	chip=$$?; \
	test $$lane -eq 0 -a $$chip -eq 0

# ----------------------------------------------------------------------------
# Constraint gate on the placed levels
# ----------------------------------------------------------------------------

gate: $(LANE_DIR)/lane_5_place.odb $(CHIP_DIR)/chip_7_place.odb
	$(LANE_ENV) CHECK_STAGE=lane_5_place $(call run_pnr,flow/check_constraints.tcl,$(LANE_DIR)/lane_5_place.gate.log)
	$(CHIP_ENV) CHECK_STAGE=chip_7_place $(call run_pnr,flow/check_constraints.tcl,$(CHIP_DIR)/chip_7_place.gate.log)

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------

UNIT_DIR   = build/unit
VERILATOR  = verilator --binary --timing -j 2 -Wno-fatal

# unit_bench NAME,TOP,FILE_LIST,EXTRA_OPTIONS
define unit_bench
$(UNIT_DIR)/$(1)/$(2): $(3) $$(shell sed -n 's/^\(rtl\|tests\)\/.*/&/p' $(3))
	@mkdir -p $(UNIT_DIR)/$(1)
	$(VERILATOR) $(4) --top-module $(2) -Mdir $(UNIT_DIR)/$(1) -f $(3) -o $(2) > $(UNIT_DIR)/$(1)/build.log 2>&1 || { tail -20 $(UNIT_DIR)/$(1)/build.log; exit 1; }
endef

$(eval $(call unit_bench,memory,memory_tb,tests/unit/memory.f,--timescale 1ns/1ps -Wno-SPECIFYIGN))
$(eval $(call unit_bench,port,sample_port_tb,tests/unit/sample_port.f,))
$(eval $(call unit_bench,lane,lane_tb,tests/unit/lane.f,))
$(eval $(call unit_bench,spi,spi_tb,tests/unit/spi.f,))
$(eval $(call unit_bench,correlator,correlator_tb,tests/unit/correlator.f,--timescale 1ns/1ps))
$(eval $(call unit_bench,accumulator,accumulator_tb,tests/unit/accumulator.f,-O2 -Wno-WIDTH -Wno-TIMESCALEMOD))

UNIT_BENCHES = memory/memory_tb port/sample_port_tb lane/lane_tb spi/spi_tb correlator/correlator_tb \
               accumulator/accumulator_tb

# Every run must end with BENCH PASS, since the simulator exits 0 on a failure
unit: $(addprefix $(UNIT_DIR)/,$(UNIT_BENCHES))
	@rm -f $(UNIT_DIR)/verdicts.txt
	@run() { name=$$1; shift; "$$@" +verilator+quiet > $(UNIT_DIR)/$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(UNIT_DIR)/$$name.log | tail -1); \
	  echo "$$name $${verdict:-BENCH FAIL (no verdict)}" >> $(UNIT_DIR)/verdicts.txt; }; \
	run memory        $(UNIT_DIR)/memory/memory_tb; \
	run port_slow     $(UNIT_DIR)/port/sample_port_tb +dclk_ps=130200; \
	run port_fast     $(UNIT_DIR)/port/sample_port_tb +dclk_ps=17300; \
	run port_overflow $(UNIT_DIR)/port/sample_port_tb +dclk_ps=9100 +overflow; \
	run lane_tones    $(UNIT_DIR)/lane/lane_tb +case=tests/cases/lane_tones; \
	run lane_random   $(UNIT_DIR)/lane/lane_tb +case=tests/cases/lane_random; \
	run lane_full     $(UNIT_DIR)/lane/lane_tb +case=tests/cases/lane_full_scale; \
	run lane_strobes  $(UNIT_DIR)/lane/lane_tb +case=tests/cases/lane_strobes; \
	run spi           $(UNIT_DIR)/spi/spi_tb; \
	run correlator    $(UNIT_DIR)/correlator/correlator_tb; \
	run acc_jobs      $(UNIT_DIR)/accumulator/accumulator_tb +only_jobs; \
	run acc_timeout   $(UNIT_DIR)/accumulator/accumulator_tb +only_timeout; \
	run acc_longest   $(UNIT_DIR)/accumulator/accumulator_tb +only_longest & \
	run acc_rate_0    $(UNIT_DIR)/accumulator/accumulator_tb +only_rate +rate_first=0 +rate_step=2 & \
	run acc_rate_1    $(UNIT_DIR)/accumulator/accumulator_tb +only_rate +rate_first=1 +rate_step=2 & \
	wait
	@cat $(UNIT_DIR)/verdicts.txt
	@! grep -v 'BENCH PASS' $(UNIT_DIR)/verdicts.txt > /dev/null

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF      = signoff run
SIGNOFF_JOBS ?= 8

# A release run gives --release to both levels' sign-off
SIGNOFF_FLAGS ?=

.PHONY: equiv-placed signoff signoff-build signoff-lane signoff-chip

# The chip goes through placement only. Its floorplan reads the routed
# lane's abstract and timing views, so the lane is still routed here.
ci:
	$(SIGNOFF) signoff/scn_chip.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci_function
	$(SIGNOFF) signoff/scn_lane.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_lane_function
	$(MAKE) -j 3 unit
	$(MAKE) place
	$(MAKE) gate
	$(MAKE) check
	$(MAKE) equiv-placed
	$(SIGNOFF) signoff/scn_lane.toml --early $(LANE_DIR)/lane_5_place.def --out build/signoff/ci_early_lane
	$(SIGNOFF) signoff/scn_chip.toml --early $(CHIP_DIR)/chip_7_place.def --out build/signoff/ci_early_chip

# Equivalence of the placed netlists, kept apart from that of the routed ones
equiv-placed: $(LANE_DIR)/lane_5_place.odb $(CHIP_DIR)/chip_7_place.odb
	$(MAKE) equiv EQUIV_LANE_NETLIST=$(LANE_DIR)/lane_5_place.v EQUIV_CHIP_STAGE=chip_7_place \
	  EQUIV_DIR=$(shell readlink -f build)/equiv_placed

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_DIR   = build/signoff

# A dry run (make -n) lists every part and writes no summary
SIGNOFF_SUMMARY = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),/dev/null,$(SIGNOFF_DIR)/summary.txt)

# The layouts are built first. The lane's sign-off and the project's own
# scripts then run side by side, and the chip's sign-off after them, alone,
# since it holds over 20 GB, and runs beside it have been stopped by the
# system for want of memory. Each part runs even after another has missed,
# and the target fails at the end if any did. The bank table reads the
# reports of the flat timing, so it follows it, and the hand-off's density
# table reads the chip's sign-off run.
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@: > $(SIGNOFF_SUMMARY); \
	part() { start=$$(date +%s); \
	  if $(MAKE) -k "$$@" > $(SIGNOFF_DIR)/$$1.make.log 2>&1; then result=passed; else result=missed; fi; \
	  printf '%-16s %-7s %6d s\n' "$$*" $$result $$(( $$(date +%s) - start )) >> $(SIGNOFF_SUMMARY); }; \
	part signoff-build; \
	part signoff-lane & part gate-sim & part flat-timing bank-table clock-report & part handoff & \
	  part decap-report & part route-overflow & wait; \
	part signoff-chip; \
	part handoff-density; \
	missed=$$(awk '$$(NF-2) == "missed" { $$(NF-2) = ""; $$(NF-1) = ""; $$NF = ""; printf " %s", $$0 }' $(SIGNOFF_SUMMARY)); \
	echo "missed:$${missed:- none}" >> $(SIGNOFF_SUMMARY); \
	cat $(SIGNOFF_SUMMARY); \
	test -z "$$missed"

# Both levels through the last chip stage, with their GDS
signoff-build: final gds

# signoff_level LEVEL
# OPEN and PARTIAL verdicts exit 0 as well, so the run passes only on exit 0
# with SIGNOFF PASS on its last line
signoff_level = @mkdir -p $(SIGNOFF_DIR); \
                $(SIGNOFF) signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(1) > $(SIGNOFF_DIR)/$(1).log 2>&1; \
                status=$$?; verdict=$$(tail -n 1 $(SIGNOFF_DIR)/$(1).log); \
                echo "$$verdict (exit $$status)"; \
                test $$status -eq 0 && echo "$$verdict" | grep -Eq '^SIGNOFF PASS $(1)(:|$$)'

signoff-lane:
	$(call signoff_level,scn_lane)

signoff-chip:
	$(call signoff_level,scn_chip)

# Hand-off views of both levels and their spare lists
.PHONY: handoff
handoff: handoff-views

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(LANE_DIR) $(CHIP_DIR)

FORCE:
