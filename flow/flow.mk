# ==========================================================================
# flow.mk: layout stages from floorplan to detailed placement
# ==========================================================================

THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_DIR   ?= build/wfu
NETLIST      ?= build/wfu/synth/wfu_synth.v
MACRO_LIST   ?= build/wfu/macros/macro_list.txt
SDC_FUNC     ?= constraints/wfu_func.sdc
RTL_DIR      ?= rtl
LIMITS       ?= signoff/wfu.limits.toml
OPENROAD     ?= openroad

export THREADS PLATFORM_DIR LAYOUT_DIR NETLIST MACRO_LIST SDC_FUNC RTL_DIR LIMITS

# --------------------------------------------------------------------------
# Stage runner
# --------------------------------------------------------------------------

# A stage writes its log and prints its run time. A failed stage shows the
# end of its log.
define run_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@start=$$(date +%s); \
	$(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || \
	  { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; echo "$(1) failed"; exit 1; }; \
	echo "$(1) done in $$(( $$(date +%s) - start )) s"
endef

LAYOUT_COMMON := flow/kit.tcl $(MACRO_LIST) $(SDC_FUNC)

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

$(LAYOUT_DIR)/1_floorplan.odb: flow/1_floorplan.tcl $(LAYOUT_COMMON) $(NETLIST)
	$(call run_stage,1_floorplan)

$(LAYOUT_DIR)/2_macros.odb: flow/2_macros.tcl $(LAYOUT_DIR)/1_floorplan.odb
	$(call run_stage,2_macros)

$(LAYOUT_DIR)/3_pins.odb: flow/3_pins.tcl $(LAYOUT_DIR)/2_macros.odb
	$(call run_stage,3_pins)

$(LAYOUT_DIR)/4_power.odb: flow/4_power.tcl $(LAYOUT_DIR)/3_pins.odb
	$(call run_stage,4_power)

$(LAYOUT_DIR)/5_scan.odb: flow/5_scan.tcl $(LAYOUT_DIR)/4_power.odb $(wildcard $(RTL_DIR)/*.sv)
	$(call run_stage,5_scan)

$(LAYOUT_DIR)/6_global_place.odb: flow/6_global_place.tcl $(LAYOUT_DIR)/5_scan.odb
	$(call run_stage,6_global_place)

$(LAYOUT_DIR)/7_detailed_place.odb: flow/7_detailed_place.tcl $(LAYOUT_DIR)/6_global_place.odb
	$(call run_stage,7_detailed_place)

# Pictures are drawn by OpenROAD itself from the DEF, offscreen. A picture
# that cannot be drawn is only a warning there, so make looks for the file.
$(LAYOUT_DIR)/7_detailed_place.png: flow/picture.tcl $(LAYOUT_DIR)/7_detailed_place.odb
	@rm -f $@
	@start=$$(date +%s); \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/7_detailed_place.def PICTURE=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 || \
	  { tail -n 30 $(LAYOUT_DIR)/logs/picture.log; echo "picture failed"; exit 1; }; \
	test -s $@ || { tail -n 30 $(LAYOUT_DIR)/logs/picture.log; echo "picture failed"; exit 1; }; \
	echo "picture done in $$(( $$(date +%s) - start )) s"

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: layout-floorplan layout-global-place layout-place layout-picture layout-check

layout-floorplan: $(LAYOUT_DIR)/5_scan.odb

layout-global-place: $(LAYOUT_DIR)/6_global_place.odb

layout-place: $(LAYOUT_DIR)/7_detailed_place.odb $(LAYOUT_DIR)/7_detailed_place.png

layout-picture: $(LAYOUT_DIR)/7_detailed_place.png

# The check reads the legal placement: cells of a global placement may
# still stand in the channel keep-outs.
CHECK_DB ?= $(LAYOUT_DIR)/7_detailed_place.odb

layout-check: $(CHECK_DB)
	@CHECK_DB=$(CHECK_DB) $(PNR) flow/checks/floorplan.tcl
