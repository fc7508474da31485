# ==========================================================================
# tools.mk: tool commands of the build, for the Makefile
# ==========================================================================

# --------------------------------------------------------------------------
# Commands
# --------------------------------------------------------------------------

SYNTH          := gatesyn
PNR_COMMAND    := laypnr
PNR             = $(PNR_COMMAND) -no_init -no_splash -exit -threads $(THREADS)
SIM            := poppy
EQUIV          := eqcheck

# Versions, part of the stamps of the stages that run them
SYNTH_VERSION   = $(shell $(SYNTH) --version)
EQUIV_VERSION   = $(shell $(EQUIV) --version)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# $(call synthesize,FOLDER[,RTL,TOP,SDC]): netlist, stages and reports in
# FOLDER, of the design or of other RTL
define synthesize
	rm -f $(1)/run.json
	SYNTH_TOP='$(or $(3),$(DESIGN))' \
	SYNTH_RTL='$(or $(2),$(RTL))' \
	SYNTH_PARAMETERS='$(PARAMETERS)' \
	SYNTH_RESETS='$(RESETS)' \
	SYNTH_LIBRARIES='$(SLOW_LIBS)' \
	SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS)' \
	SYNTH_MACRO_LIST='$(MACRO_LIST)' \
	SYNTH_MACROS='$(MACROS)' \
	SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_SDC='$(or $(4),$(SDC_FUNC))' \
	SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	SYNTH_THREADS='$(THREADS)' \
	SYNTH_OUT='$(1)' \
	$(SYNTH) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -n 30 $(1)/synth.log; exit 1; }
endef

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

EQUIV_BUDGET_S := 1800
EQUIV_JOB      := tools/eqcheck.yaml

# The checker refuses links and inputs in its own folder, so it runs in
# the real folder with every input one level below
# $(call prove_equivalence,FOLDER,NETLIST,STAGES[,RTL]), the design's RTL by
# default
define prove_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --top $(DESIGN) $(PARAMETERS:%=-G %) \
	  $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(or $(4),$(RTL)) > $(1)/ref.log 2>&1 \
	  || { tail -n 30 $(1)/ref.log; exit 1; }
	$(TCLSH) tools/strip_ports.tcl $(2) $(DESIGN) $(1)/in/net.v $(SCAN_OUTPUTS)
	cp -R $(3) $(1)/in/stages
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(DESIGN)|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@RESETS@|$(foreach reset,$(RESETS),$(reset): 0,)|" \
	    -e "s|@LIBERTY@|$(foreach library,$(SLOW_LIBS) $(MACRO_LIBS),'$(library)',)|" \
	    -e "s|@CLOCKS@|$(foreach clock,$(CLOCKS),'$(clock)',)|" \
	    -e "s|@HELD@|$(SCAN_ENABLE): 0|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|,\]|]|g" -e "s|,}|}|g" \
	    $(EQUIV_JOB) > $(1)/job.yaml
	folder=$$(realpath $(1)); \
	cd $$folder && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 30 $$folder/eqcheck.out; exit 1; }
	tail -n 1 $(1)/eqcheck.out
endef
