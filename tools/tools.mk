# ============================================================================
# tools.mk
# Commands of synthesis, layout, simulation and equivalence
# ============================================================================

SYNTH    = gatesyn
PNR      = laypnr -exit
SIM      = poppy sim
EQUIV    = eqcheck --config

SYNTH_SCRIPT = tools/synth.tcl

# run_synth TOP,RTL,SDC,NETLIST,BLACKBOXES
run_synth = TOP=$(1) RTL_FILES="$(2)" SDC_FILE=$(3) NETLIST=$(4) BLACKBOXES="$(5)" \
            THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# run_pnr SCRIPT,LOG
run_pnr = $(PNR) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

TOOL_VERSIONS = $(SYNTH) --version; laypnr --version; poppy --version; eqcheck --version; openroad -version
