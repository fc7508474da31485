# ==========================================================================
# eco.mk: stall counter ECO on the 1.1 layout
# ==========================================================================

ECO_BASE_DIR   ?= $(LAYOUT_DIR)
ECO_DIGESTS    ?= eco/base_1.1.sha256
ECO_FINAL_DIR  := $(ECO_BUILD)/final
ECO_FINAL_DEF  := $(ECO_FINAL_DIR)/wfu_final.def
ECO_FINAL_NETLIST := $(ECO_FINAL_DIR)/wfu_final.v
ECO_FINAL_GDS  := $(ECO_FINAL_DIR)/wfu_final.gds
ECO_VIEW_DIR   := $(ECO_BUILD)/views

# An ECO stage runs on the ECO's layout folder with the base beside it
define run_eco_stage
	@mkdir -p $(ECO_BUILD)/logs
	@start=$$(date +%s); \
	LAYOUT_DIR=$(ECO_BUILD) ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_LOGIC_NETLIST=$(ECO_LOGIC_NETLIST) \
	  $(PNR) flow/$(1).tcl > $(ECO_BUILD)/logs/$(1).log 2>&1 || \
	  { tail -n 30 $(ECO_BUILD)/logs/$(1).log; echo "$(1) failed"; exit 1; }; \
	echo "$(1) done in $$(( $$(date +%s) - start )) s"
endef

# The rules below belong to the make of the base folder. A make of the ECO
# folder, which runs the 1.1 view and check rules on the ECO layout, sees
# none of them.
ifneq ($(abspath $(LAYOUT_DIR)),$(abspath $(ECO_BUILD)))

# --------------------------------------------------------------------------
# Base
# --------------------------------------------------------------------------

# The rebuilt 1.1 layout must be the one that release 1.1 signed off.
# $(call check_eco_base,FOLDER,DIGESTS)
define check_eco_base
grep -E '^[0-9a-f]{64}  ' $(ECO_DIGESTS) > $(2) && ( cd $(1) && sha256sum --quiet -c $(abspath $(2)) ) && echo "eco base: PASS, final DEF, netlist and chain list equal release 1.1's" || { echo "eco base: FAIL, $(1) is not the layout of release 1.1"; false; }
endef

$(ECO_BUILD)/base.sha256: $(ECO_BASE_DIR)/13_eco.odb $(ECO_DIGESTS)
	@mkdir -p $(@D)
	@$(call check_eco_base,$(ECO_BASE_DIR),$@.partial) || { rm -f $@.partial; false; }
	@if cmp -s $@.partial $@; then rm -f $@.partial; else mv -f $@.partial $@; fi

# The base check on a copy of the base whose final DEF gains one comment
# line must fail. Outside continuous integration and sign-off.
ECO_BASE_CASE := $(ECO_BUILD)/selftest/base

.PHONY: selftest-eco-base
selftest-eco-base: $(ECO_BASE_DIR)/13_eco.odb
	@rm -rf $(ECO_BASE_CASE)
	@mkdir -p $(ECO_BASE_CASE)/final
	@cp $(ECO_BASE_DIR)/final/wfu_final.def $(ECO_BASE_DIR)/final/wfu_final.v $(ECO_BASE_CASE)/final/
	@cp $(ECO_BASE_DIR)/scan_chains.txt $(ECO_BASE_CASE)/
	@echo "# changed" >> $(ECO_BASE_CASE)/final/wfu_final.def
	@if ( $(call check_eco_base,$(ECO_BASE_CASE),$(ECO_BASE_CASE)/digests.txt) ) > $(ECO_BASE_CASE)/check.log 2>&1; then \
	  echo "$@: FAIL, the base check passed the changed copy, log $(ECO_BASE_CASE)/check.log"; exit 1; \
	fi; \
	if ! grep -q 'final/wfu_final.def: FAILED' $(ECO_BASE_CASE)/check.log \
	   || ! grep -q '^eco base: FAIL' $(ECO_BASE_CASE)/check.log; then \
	  cat $(ECO_BASE_CASE)/check.log; echo "$@: FAIL, the base check did not name the changed DEF"; exit 1; \
	fi; \
	echo "$@: PASS, the base check failed on the changed copy"

# The digests as written from a build of the release commit
.PHONY: eco-base-digests
eco-base-digests: $(ECO_BASE_DIR)/13_eco.odb
	cd $(ECO_BASE_DIR) && sha256sum final/wfu_final.def final/wfu_final.v scan_chains.txt

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

$(ECO_BUILD)/14_eco_insert.odb: flow/14_eco_insert.tcl flow/kit.tcl $(ECO_BUILD)/base.sha256 $(ECO_LOGIC_NETLIST)
	$(call run_eco_stage,14_eco_insert)

$(ECO_BUILD)/15_eco_route.odb: flow/15_eco_route.tcl $(ECO_BUILD)/14_eco_insert.odb
	$(call run_eco_stage,15_eco_route)

$(ECO_BUILD)/16_eco_fix.odb: flow/16_eco_fix.tcl $(ECO_BUILD)/15_eco_route.odb
	$(call run_eco_stage,16_eco_fix)

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): $(ECO_BUILD)/16_eco_fix.odb

.PHONY: eco-insert eco-route eco-fix
eco-insert: $(ECO_BUILD)/14_eco_insert.odb
eco-route: $(ECO_BUILD)/15_eco_route.odb
eco-fix: $(ECO_BUILD)/16_eco_fix.odb

# --------------------------------------------------------------------------
# Final layout, views and checks of the ECO
# --------------------------------------------------------------------------

# The view and check scripts of 1.1 read their folder's final database and
# report under the name of its last stage, so the ECO's are linked under
# that name. A make of the ECO folder takes the stage before it as built,
# so that it never runs the 1.1 stages there.

$(ECO_BUILD)/13_eco.odb: $(ECO_BUILD)/16_eco_fix.odb
	ln -sfn 16_eco_fix.odb $@
	ln -sfn 16_eco_fix.txt $(ECO_BUILD)/reports/13_eco.txt

ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_BUILD)/12_finish.odb LAYOUT_DIR=$(ECO_BUILD) ECO_BASE_DIR=$(ECO_BASE_DIR) \
             NETLIST=$(ECO_SYNTH_NETLIST) RTL_DIR=$(ECO_SRC)/rtl

.PHONY: eco-all eco-layout-check eco-clock-check eco-check-scan eco-check-reset-x eco-timing-model
.PHONY: eco-equivalence eco-hold-report eco-pins eco-layout-figures eco-timing-figures eco-readme-picture eco-port-changes

# ECO layout, GDS, picture and hand-off views
eco-all: $(ECO_BUILD)/13_eco.odb
	$(ECO_MAKE) layout-final layout-views

eco-layout-check: $(ECO_BUILD)/13_eco.odb
	$(ECO_MAKE) layout-check CHECK_DB=$(ECO_BUILD)/16_eco_fix.odb

# The clock check over every sink, then the new sinks as the last ECO stage
# listed them against the mean
eco-clock-check: $(ECO_BUILD)/13_eco.odb
	$(ECO_MAKE) layout-clock-check CLOCK_CHECK_DB=$(ECO_BUILD)/16_eco_fix.odb
	@cat $(ECO_BUILD)/reports/eco_clock_sinks.txt

eco-check-scan: $(ECO_BUILD)/13_eco.odb
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(ECO_FINAL_NETLIST) \
	  CHECK_CHAINS=$(ECO_BUILD)/scan_chains.txt CHECK_DIR=$(ECO_BUILD)/checks

eco-check-reset-x: $(ECO_BUILD)/13_eco.odb $(ECO_SRC)/applied
	$(MAKE) --no-print-directory check-reset-x CHECK_NETLIST=$(ECO_FINAL_NETLIST) \
	  CHECK_RTL='$(ECO_RTL)' CHECK_DIR=$(ECO_BUILD)/checks

eco-timing-model: $(ECO_BUILD)/13_eco.odb
	$(ECO_MAKE) layout-views check-timing-model

# Full proof of the final netlist against the patched RTL's netlist, with
# the scan enable held off
ECO_EQUIV_DIR := $(ECO_BUILD)/equivalence

eco-equivalence: $(ECO_EQUIV_DIR)/passed

$(ECO_EQUIV_DIR).sha256: $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) FORCE
	@$(call stamp,eco/design.json $(ECO_RTL) $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) tools/tools.mk $(EQUIV_JOB) \
	  tools/strip_ports.tcl,$(PARAMETERS) $(SLOW_LIBS) $(SYNTH_VERSION) $(EQUIV_VERSION))

$(ECO_EQUIV_DIR)/passed: $(ECO_EQUIV_DIR).sha256
	$(call prove_equivalence,$(ECO_EQUIV_DIR),$(ECO_FINAL_NETLIST),$(ECO_SYNTH_RUN)/stages,$(ECO_RTL))
	$(call unchanged,$<)
	touch $@

# Hold buffers of the ECO layout by class and stage, the stages of 1.1 read
# from its own folder
eco-hold-report: $(ECO_BUILD)/13_eco.odb
	$(ECO_MAKE) layout-hold-report HOLD_DIR=$(ECO_BUILD) \
	  HOLD_STAGES='$(foreach stage,8_clock_tree 9_repair 10_global_route 11_detailed_route 12_finish 13_eco,../$(notdir $(ECO_BASE_DIR))/$(stage)) 14_eco_insert 15_eco_route 16_eco_fix'

# The east-edge pin table of the ECO layout, which must equal the committed one
eco-pins: $(ECO_BUILD)/13_eco.odb
	@mkdir -p $(ECO_BUILD)/checks
	$(ECO_MAKE) $(ECO_BUILD)/checks/east_edge_pins.rst
	cmp doc/east_edge_pins.rst $(ECO_BUILD)/checks/east_edge_pins.rst \
	  && echo "eco-pins: PASS, the east-edge pin table is unchanged"

# The small routed picture of the README, now of the ECO layout
eco-readme-picture: $(ECO_BUILD)/13_eco.odb
	$(ECO_MAKE) readme-picture

eco-layout-figures: $(ECO_BUILD)/13_eco.odb
	$(ECO_MAKE) doc-layout-figures

eco-timing-figures: $(ECO_BUILD)/13_eco.odb
	$(ECO_MAKE) doc-timing-figures

# Ports whose pin capacitance or model arcs differ between the 1.1 and the
# ECO timing models, one file a corner, for the integration notes
eco-port-changes: $(ECO_BUILD)/13_eco.odb
	$(ECO_MAKE) layout-views
	@for corner in slow typical fast; do \
	  $(PYTHON) scripts/timing_model_changes.py $(ECO_BASE_DIR)/views/wfu_$$corner.lib \
	    $(ECO_VIEW_DIR)/wfu_$$corner.lib $(ECO_VIEW_DIR)/port_changes_$$corner.txt || exit 1; \
	done

endif

# Inside the ECO folder's make: the pin table written beside the checks
$(ECO_BUILD)/checks/east_edge_pins.rst: flow/views_pins.tcl doc/interface.rst
	$(call run_script,views_pins,views_pins,PINS_DOC=$@)
