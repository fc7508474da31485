# ==========================================================================
# metal_eco.mk: metal-only ECO rehearsal on a copy of the final layout
# ==========================================================================

# The rehearsal works in a folder of its own and only reads the main
# build. An empty METAL_ECO_NET lets the stage pick the net, and
# METAL_ECO_LOADS=one moves only the load nearest the cluster.
METAL_ECO_DIR       ?= build/wfu_metal_eco
METAL_ECO_START     ?= $(LAYOUT_DIR)/13_eco.odb
METAL_ECO_START_DEF ?= $(FINAL_DEF)
METAL_ECO_NET       ?=
METAL_ECO_LOADS     ?= all
METAL_ECO_CONFIG    ?= signoff/wfu_900mhz_rehearsal.toml
METAL_ECO_CHECKS    ?= frozen,routing,lvs,slack
METAL_ECO_OUT       ?= $(METAL_ECO_DIR)/signoff
METAL_ECO_CORES     ?= 4

METAL_ECO_FINAL     := $(METAL_ECO_DIR)/final
METAL_ECO_DEF       := $(METAL_ECO_FINAL)/wfu_metal_eco.def
METAL_ECO_NETLIST   := $(METAL_ECO_FINAL)/wfu_metal_eco.v
METAL_ECO_GDS       := $(METAL_ECO_FINAL)/wfu_metal_eco.gds

# --------------------------------------------------------------------------
# Start copy and stage
# --------------------------------------------------------------------------

$(METAL_ECO_DIR)/13_eco.odb: $(METAL_ECO_START)
	@mkdir -p $(@D)
	cp $< $@

$(METAL_ECO_DIR)/metal_eco.odb: flow/metal_eco.tcl $(METAL_ECO_DIR)/13_eco.odb $(LAYOUT_COMMON) $(SDC_SHIFT)
	@mkdir -p $(METAL_ECO_DIR)/logs
	@start=$$(date +%s); \
	LAYOUT_DIR=$(METAL_ECO_DIR) METAL_ECO_NET='$(METAL_ECO_NET)' METAL_ECO_LOADS=$(METAL_ECO_LOADS) \
	  $(PNR) flow/metal_eco.tcl > $(METAL_ECO_DIR)/logs/metal_eco.log 2>&1 || \
	  { tail -n 30 $(METAL_ECO_DIR)/logs/metal_eco.log; echo "metal_eco failed"; exit 1; }; \
	echo "metal_eco done in $$(( $$(date +%s) - start )) s"

$(METAL_ECO_DEF) $(METAL_ECO_NETLIST): $(METAL_ECO_DIR)/metal_eco.odb

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# As for the final GDS: the technology file lies beside the DEF, whose
# folder KLayout reads the LEFs from.
$(METAL_ECO_FINAL)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(MACRO_LIST)
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(METAL_ECO_FINAL)

$(METAL_ECO_GDS): $(METAL_ECO_DIR)/metal_eco.odb $(METAL_ECO_FINAL)/klayout.lyt
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz \
	  -rd design_name=$(DESIGN) -rd in_def=$(METAL_ECO_DEF) -rd in_files='$(CELL_GDS)' \
	  -rd tech_file=$(METAL_ECO_FINAL)/klayout.lyt -rd layer_map= -rd seal_file= -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(METAL_ECO_DIR)/logs/gds.log 2>&1 || \
	  { tail -n 30 $(METAL_ECO_DIR)/logs/gds.log; echo "gds failed"; exit 1; }; \
	echo "gds done in $$(( $$(date +%s) - start )) s"

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# The sign-off command judges the result against the start DEF, in its
# own folder
.PHONY: metal-eco metal-eco-signoff

metal-eco: $(METAL_ECO_DEF) $(METAL_ECO_NETLIST) $(METAL_ECO_GDS)

metal-eco-signoff: metal-eco
	$(SIGNOFF) run $(METAL_ECO_CONFIG) --only $(METAL_ECO_CHECKS) --out $(METAL_ECO_OUT) -j $(METAL_ECO_CORES) \
	  -D eco_dir=$(METAL_ECO_DIR) -D start=$(METAL_ECO_START_DEF)
