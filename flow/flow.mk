# ==========================================================================
# flow.mk: layout stages, final layout, hand-off views and ECO
# ==========================================================================

THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_DIR   ?= build/wfu
NETLIST      ?= build/wfu/synth/wfu_synth.v
MACRO_LIST   ?= build/wfu/macros/macro_list.txt
SDC_FUNC     ?= constraints/wfu_func.sdc
SDC_SHIFT    ?= constraints/wfu_shift.sdc
RTL_DIR      ?= rtl
LIMITS       ?= signoff/wfu_900mhz.limits.toml
OPENROAD     ?= openroad

export THREADS PLATFORM_DIR LAYOUT_DIR NETLIST MACRO_LIST SDC_FUNC SDC_SHIFT RTL_DIR LIMITS

# Stages behind the clock tree time both corners and both modes in one
# session. Views and checks take one corner or mode a session.
CORNERS        ?= slow fast
VIEW_CORNERS   ?= slow typical fast
MODES          ?= func shift
FINAL_DIR      ?= $(LAYOUT_DIR)/final
VIEW_DIR       ?= $(LAYOUT_DIR)/views
FINAL_DEF      ?= $(FINAL_DIR)/wfu_final.def
FINAL_GDS      ?= $(FINAL_DIR)/wfu_final.gds
FINAL_NETLIST  ?= $(FINAL_DIR)/wfu_final.v
KLAYOUT        ?= klayout

export CORNERS MODES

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

# The same for a script that writes views or checks: $(call run_script,SCRIPT,LOG,SETTINGS)
define run_script
	@mkdir -p $(LAYOUT_DIR)/logs $(VIEW_DIR)
	@start=$$(date +%s); \
	$(3) $(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(2).log 2>&1 || \
	  { tail -n 30 $(LAYOUT_DIR)/logs/$(2).log; echo "$(2) failed"; exit 1; }; \
	echo "$(2) done in $$(( $$(date +%s) - start )) s"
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

$(LAYOUT_DIR)/6_1_spares.odb: flow/6_1_spares.tcl $(LAYOUT_DIR)/6_global_place.odb
	$(call run_stage,6_1_spares)

$(LAYOUT_DIR)/7_detailed_place.odb: flow/7_detailed_place.tcl $(LAYOUT_DIR)/6_1_spares.odb
	$(call run_stage,7_detailed_place)

$(LAYOUT_DIR)/8_clock_tree.odb: flow/8_clock_tree.tcl $(LAYOUT_DIR)/7_detailed_place.odb
	$(call run_stage,8_clock_tree)

$(LAYOUT_DIR)/9_repair.odb: flow/9_repair.tcl $(LAYOUT_DIR)/8_clock_tree.odb
	$(call run_stage,9_repair)

# The stage fails on overflow, after writing its database and report.
$(LAYOUT_DIR)/10_global_route.odb: flow/10_global_route.tcl $(LAYOUT_DIR)/9_repair.odb
	$(call run_stage,10_global_route)

$(LAYOUT_DIR)/11_detailed_route.odb: flow/11_detailed_route.tcl $(LAYOUT_DIR)/10_global_route.odb
	$(call run_stage,11_detailed_route)

$(LAYOUT_DIR)/12_finish.odb: flow/12_finish.tcl $(LAYOUT_DIR)/11_detailed_route.odb
	$(call run_stage,12_finish)

# The last repair round on the routed block, with the finishing stage's
# parasitics. It writes the final DEF and netlist beside its database, so
# rules that read them depend on the database.
$(LAYOUT_DIR)/13_eco.odb: flow/13_eco.tcl $(LAYOUT_DIR)/12_finish.odb
	$(call run_stage,13_eco)

$(FINAL_DEF) $(FINAL_NETLIST): $(LAYOUT_DIR)/13_eco.odb

# --------------------------------------------------------------------------
# Final GDS
# --------------------------------------------------------------------------

# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is written there. The kit has no layout of fakeram_256x64, which
# stays an empty cell: a black box with its pins in the DEF.
$(FINAL_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(MACRO_LIST)
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(FINAL_DIR)

$(FINAL_GDS): $(LAYOUT_DIR)/13_eco.odb $(FINAL_DIR)/klayout.lyt
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz \
	  -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DEF) -rd in_files='$(CELL_GDS)' \
	  -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map= -rd seal_file= -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_DIR)/logs/gds.log 2>&1 || \
	  { tail -n 30 $(LAYOUT_DIR)/logs/gds.log; echo "gds failed"; exit 1; }; \
	echo "gds done in $$(( $$(date +%s) - start )) s"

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

# The routed picture shows the signal wires over the cells.
$(FINAL_DIR)/wfu_final.png: flow/picture.tcl $(LAYOUT_DIR)/13_eco.odb
	@rm -f $@
	@start=$$(date +%s); \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture_final.log 2>&1 || \
	  { tail -n 30 $(LAYOUT_DIR)/logs/picture_final.log; echo "picture failed"; exit 1; }; \
	test -s $@ || { tail -n 30 $(LAYOUT_DIR)/logs/picture_final.log; echo "picture failed"; exit 1; }; \
	echo "picture done in $$(( $$(date +%s) - start )) s"

# The small routed picture of the README is committed, and this rule is its
# generator.
.PHONY: readme-picture
readme-picture: $(LAYOUT_DIR)/13_eco.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE=$(LAYOUT_DIR)/readme_full.png PICTURE_CELLS_ONLY=1 \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture_readme.log 2>&1
	convert $(LAYOUT_DIR)/readme_full.png -resize 600x -colors 64 doc/images/wfu_layout.png
	test -s doc/images/wfu_layout.png

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# Timing models are written from constraints without the driving cell.
$(LAYOUT_DIR)/timing_model.sdc: $(SDC_FUNC)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/wfu_%.lib $(VIEW_DIR)/wfu_%.spef: flow/views_timing.tcl $(LAYOUT_DIR)/13_eco.odb $(LAYOUT_DIR)/timing_model.sdc
	$(call run_script,views_timing,views_$*,VIEW_CORNER=$* SDC_FUNC=$(LAYOUT_DIR)/timing_model.sdc)

$(VIEW_DIR)/wfu_%.sdc: flow/views_sdc.tcl $(LAYOUT_DIR)/13_eco.odb constraints/wfu_%.sdc
	$(call run_script,views_sdc,views_$*,VIEW_MODE=$*)

$(VIEW_DIR)/wfu.lef: flow/views_abstract.tcl $(LAYOUT_DIR)/13_eco.odb
	$(call run_script,views_abstract,views_abstract,)

$(VIEW_DIR)/wfu.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/wfu.v: $(LAYOUT_DIR)/13_eco.odb
	@mkdir -p $(@D)
	cp $(FINAL_NETLIST) $@

$(VIEW_DIR)/macro_list.txt: $(MACRO_LIST)
	@mkdir -p $(@D)
	cp $< $@

VIEWS := $(VIEW_DIR)/wfu.gds $(VIEW_DIR)/wfu.lef $(VIEW_DIR)/wfu.v $(VIEW_DIR)/macro_list.txt \
         $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/wfu_$(corner).lib $(VIEW_DIR)/wfu_$(corner).spef) \
         $(foreach mode,$(MODES),$(VIEW_DIR)/wfu_$(mode).sdc)

# The east-edge pin table of the integration notes is committed, and this
# rule is its generator.
doc/east_edge_pins.rst: flow/views_pins.tcl $(LAYOUT_DIR)/13_eco.odb doc/interface.rst
	$(call run_script,views_pins,views_pins,)

# The east-edge pin table of the final layout must equal the committed one
PINS_CHECK_DOC := $(LAYOUT_DIR)/checks/east_edge_pins.rst

.PHONY: check-east-edge-pins
check-east-edge-pins: flow/views_pins.tcl $(LAYOUT_DIR)/13_eco.odb doc/interface.rst
	@mkdir -p $(dir $(PINS_CHECK_DOC))
	$(call run_script,views_pins,views_pins_check,PINS_DOC=$(PINS_CHECK_DOC))
	@if cmp doc/east_edge_pins.rst $(PINS_CHECK_DOC); then \
	  echo "check-east-edge-pins: PASS, the east-edge pin table is unchanged"; \
	else \
	  echo "check-east-edge-pins: FAIL, $(PINS_CHECK_DOC) differs from doc/east_edge_pins.rst"; exit 1; \
	fi

# The timing model tables of the integration notes, read from the models
# at 20 ps of slew and 4 fF, to paste. The port groups come from the slow
# and fast models, the clock and reset arcs from all three.
TIMING_MODEL_LIBS := $(foreach corner,slow typical fast,$(VIEW_DIR)/wfu_$(corner).lib)

.PHONY: doc-timing-figures
doc-timing-figures: scripts/timing_model_figures.tcl $(TIMING_MODEL_LIBS)
	$(TCLSH) scripts/timing_model_figures.tcl $(TIMING_MODEL_LIBS) $(VIEW_DIR)/timing_model_figures.rst

# The layout figures of the integration notes: outline, pins and supply of
# the abstract, power grid, scan chains, port budget references and macro
# list, read from the final layout and its views
.PHONY: doc-layout-figures
doc-layout-figures: flow/views_figures.tcl $(LAYOUT_DIR)/13_eco.odb $(VIEW_DIR)/wfu.lef \
                    $(VIEW_DIR)/wfu_func.sdc $(VIEW_DIR)/wfu_shift.sdc $(VIEW_DIR)/macro_list.txt
	$(call run_script,views_figures,views_figures,VIEW_DIR=$(VIEW_DIR))
	@cat $(VIEW_DIR)/layout_figures.txt

# The slow timing model as a cell of a small top, against the routed block:
# port slack by interface
.PHONY: check-timing-model
check-timing-model: flow/views_check.tcl $(LAYOUT_DIR)/13_eco.odb $(VIEW_DIR)/wfu_slow.lib $(VIEW_DIR)/wfu_slow.spef
	$(call run_script,views_check,views_check_block,CHECK_SIDE=block)
	$(call run_script,views_check,views_check_model,CHECK_SIDE=model)
	@cat $(LAYOUT_DIR)/checks/port_slack_model.txt

# Hold buffers of the final layout by endpoint class and inserting stage.
# HOLD_DIR holds the stage databases.
HOLD_DIR ?= $(LAYOUT_DIR)

.PHONY: layout-hold-report
layout-hold-report: $(HOLD_DIR)/13_eco.odb
	$(call run_script,checks/hold_buffers,hold_buffers,HOLD_DIR=$(HOLD_DIR))
	@sed -n '/^hold buffers in/,$$p' $(LAYOUT_DIR)/logs/hold_buffers.log

# Spare cells of the final layout by kind, cluster and unit, with their
# reach, ties, clocks and status, and their power at TT. The report is
# printed also when a rule fails, and the target fails then.
SPARE_DB     ?= $(LAYOUT_DIR)/13_eco.odb
SPARE_SPEF   ?= $(VIEW_DIR)/wfu_typical.spef
SPARE_REPORT := $(LAYOUT_DIR)/checks/spare_cells.txt

.PHONY: layout-spare-report
layout-spare-report: $(SPARE_DB) $(SPARE_SPEF)
	@mkdir -p $(LAYOUT_DIR)/logs $(dir $(SPARE_REPORT))
	@rm -f $(SPARE_REPORT)
	@start=$$(date +%s); status=0; \
	SPARE_DB=$(SPARE_DB) SPARE_REPORT=$(SPARE_REPORT) $(PNR) flow/checks/spare_cells.tcl \
	  > $(LAYOUT_DIR)/logs/spare_cells.log 2>&1 || status=$$?; \
	if [ -s $(SPARE_REPORT) ]; then cat $(SPARE_REPORT); else tail -n 30 $(LAYOUT_DIR)/logs/spare_cells.log; fi; \
	if [ $$status -ne 0 ]; then echo "spare_cells failed, log $(LAYOUT_DIR)/logs/spare_cells.log"; exit 1; fi; \
	echo "spare_cells done in $$(( $$(date +%s) - start )) s"
	$(call run_script,checks/spare_power,spare_power,SPARE_DB=$(SPARE_DB) SPARE_SPEF=$(SPARE_SPEF))
	@sed -n '/^group /,$$p' $(LAYOUT_DIR)/logs/spare_power.log

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: layout-floorplan layout-global-place layout-place layout-picture layout-check
.PHONY: layout-clock-tree layout-route layout-final layout-views layout-clock-check doc-pins

layout-floorplan: $(LAYOUT_DIR)/5_scan.odb

layout-global-place: $(LAYOUT_DIR)/6_1_spares.odb

layout-place: $(LAYOUT_DIR)/7_detailed_place.odb $(LAYOUT_DIR)/7_detailed_place.png

layout-picture: $(LAYOUT_DIR)/7_detailed_place.png

layout-clock-tree: $(LAYOUT_DIR)/8_clock_tree.odb

layout-route: $(LAYOUT_DIR)/11_detailed_route.odb

layout-final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_DIR)/wfu_final.png

layout-views: layout-final $(VIEWS)

doc-pins: doc/east_edge_pins.rst

# The check reads the legal placement: cells of a global placement may
# still stand in the channel keep-outs.
CHECK_DB ?= $(LAYOUT_DIR)/7_detailed_place.odb

layout-check: $(CHECK_DB)
	@CHECK_DB=$(CHECK_DB) $(PNR) flow/checks/floorplan.tcl

# Insertion delay and skew of both clocks and clock pin slew, one corner a
# session
CLOCK_CHECK_DB ?= $(LAYOUT_DIR)/13_eco.odb

layout-clock-check: $(CLOCK_CHECK_DB)
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  CHECK_DB=$(CLOCK_CHECK_DB) CHECK_CORNER=$$corner $(PNR) flow/checks/clock_tree.tcl || failed=1; \
	done; \
	exit $$failed

# --------------------------------------------------------------------------
# Check self-tests
# --------------------------------------------------------------------------

# Each layout check runs on a bad copy of its input, made from the good one
# in the build folder, and must fail on the line that names the fault.
# None of these runs in continuous integration or sign-off.
SELFTEST_DIR     ?= $(LAYOUT_DIR)/selftest
SELFTEST_PIN     ?= warp_data[0]
SELFTEST_ARC     ?= rast_ready
SELFTEST_DELAY   ?= 100

# Sixteen buffers add close to 300 ps at SS, which takes any sink past the
# insertion limit
SELFTEST_BUFFER  ?= BUFx2_ASAP7_75t_L
SELFTEST_BUFFERS ?= 16

# A self-test passes only when the check fails and MATCH, a command on its
# log, finds the expected line: $(call expect_failure,NAME,CHECK,LOG,MATCH)
define expect_failure
	@if $(2) > $(3) 2>&1; then \
	  echo "$(1): FAIL, the check passed the bad copy, log $(strip $(3))"; exit 1; \
	fi; \
	if ! $(4); then \
	  tail -n 20 $(3); \
	  echo "$(1): FAIL, the check did not fail on the fault, log $(strip $(3))"; exit 1; \
	fi; \
	echo "$(1): PASS, the check failed on the bad copy"
endef

# The bad copy is made afresh in FOLDER: $(call make_case,NAME,FOLDER,COMMAND)
define make_case
	@rm -rf $(2)
	@mkdir -p $(2)
	@$(3) > $(2)/case.log 2>&1 || \
	  { tail -n 20 $(2)/case.log; echo "$(1): FAIL, no bad copy"; exit 1; }
	@tail -n 1 $(2)/case.log
endef

.PHONY: selftest-floorplan selftest-clock-tree selftest-timing-model selftest-hold-buffers

# One warp pin moved to the west edge of the placed database
FLOORPLAN_CASE := $(SELFTEST_DIR)/floorplan

selftest-floorplan: $(CHECK_DB) tests/cases/warp_pin_moved.tcl
	$(call make_case,$@,$(FLOORPLAN_CASE),\
	  CASE_INPUT=$(CHECK_DB) CASE_OUTPUT=$(FLOORPLAN_CASE)/moved_pin.odb CASE_PIN='$(SELFTEST_PIN)' \
	  $(PNR) tests/cases/warp_pin_moved.tcl)
	$(call expect_failure,$@,\
	  $(MAKE) --no-print-directory layout-check CHECK_DB=$(FLOORPLAN_CASE)/moved_pin.odb,\
	  $(FLOORPLAN_CASE)/check.log,\
	  grep -E '^FAIL +pins warp_' $(FLOORPLAN_CASE)/check.log | grep -F '$(SELFTEST_PIN)')

# One functional flop of the placed database taken out of its chain. The
# check must fail on the chain membership and name that flop.
CHAIN_CASE := $(SELFTEST_DIR)/floorplan_chain

.PHONY: selftest-floorplan-chain
selftest-floorplan-chain: $(CHECK_DB) tests/cases/flop_unchained.tcl
	$(call make_case,$@,$(CHAIN_CASE),\
	  CASE_INPUT=$(CHECK_DB) CASE_OUTPUT=$(CHAIN_CASE)/unchained_flop.odb CASE_FLOP=$(CHAIN_CASE)/flop.txt \
	  $(PNR) tests/cases/flop_unchained.tcl)
	$(call expect_failure,$@,\
	  $(MAKE) --no-print-directory layout-check CHECK_DB=$(CHAIN_CASE)/unchained_flop.odb,\
	  $(CHAIN_CASE)/check.log,\
	  grep -A 1 -E '^FAIL +every scan flop chained ' $(CHAIN_CASE)/check.log | grep -F -f $(CHAIN_CASE)/flop.txt)

# One core clock sink behind a chain of buffers in the final database
CLOCK_CASE := $(SELFTEST_DIR)/clock_tree

selftest-clock-tree: $(CLOCK_CHECK_DB) tests/cases/clock_sink_delayed.tcl
	$(call make_case,$@,$(CLOCK_CASE),\
	  CASE_INPUT=$(CLOCK_CHECK_DB) CASE_OUTPUT=$(CLOCK_CASE)/delayed_sink.odb CASE_SINK=$(CLOCK_CASE)/sink.txt \
	  CASE_BUFFER=$(SELFTEST_BUFFER) CASE_BUFFERS=$(SELFTEST_BUFFERS) $(PNR) tests/cases/clock_sink_delayed.tcl)
	$(call expect_failure,$@,\
	  $(MAKE) --no-print-directory layout-clock-check CLOCK_CHECK_DB=$(CLOCK_CASE)/delayed_sink.odb,\
	  $(CLOCK_CASE)/check.log,\
	  grep -E '^FAIL +insertion delay ' $(CLOCK_CASE)/check.log | grep -F -f $(CLOCK_CASE)/sink.txt)

# One clock-to-output arc of the slow model made slower. The block side
# runs first, since the model side compares against its table. The check
# names an interface by its ports' prefix up to the first underscore.
TIMING_CASE := $(SELFTEST_DIR)/timing_model

selftest-timing-model: flow/views_check.tcl $(LAYOUT_DIR)/13_eco.odb $(VIEW_DIR)/wfu_slow.lib $(VIEW_DIR)/wfu_slow.spef \
                       tests/cases/timing_arc_edited.tcl
	$(call make_case,$@,$(TIMING_CASE),\
	  $(TCLSH) tests/cases/timing_arc_edited.tcl $(VIEW_DIR)/wfu_slow.lib $(TIMING_CASE)/wfu_slow.lib \
	  $(SELFTEST_ARC) $(SELFTEST_DELAY))
	@CHECK_SIDE=block CHECK_DIR=$(TIMING_CASE) $(PNR) flow/views_check.tcl > $(TIMING_CASE)/block.log 2>&1 || \
	  { tail -n 20 $(TIMING_CASE)/block.log; echo "$@: FAIL, the block side did not run"; exit 1; }
	$(call expect_failure,$@,\
	  CHECK_SIDE=model CHECK_DIR=$(TIMING_CASE) VIEW_LIB=$(TIMING_CASE)/wfu_slow.lib $(PNR) flow/views_check.tcl,\
	  $(TIMING_CASE)/check.log,\
	  grep -E '^$(firstword $(subst _, ,$(SELFTEST_ARC))) +output .* FAIL$$' $(TIMING_CASE)/check.log)

# The hold-buffer count of the final layout against a limit of 100. The
# pattern stands for commas with dots, since a comma ends a make argument.
HOLD_CASE := $(SELFTEST_DIR)/hold_buffers

selftest-hold-buffers: $(HOLD_DIR)/13_eco.odb
	@rm -rf $(HOLD_CASE)
	@mkdir -p $(HOLD_CASE)
	$(call expect_failure,$@,\
	  HOLD_DIR=$(HOLD_DIR) HOLD_LIMIT=100 $(PNR) flow/checks/hold_buffers.tcl,\
	  $(HOLD_CASE)/check.log,\
	  grep -E '^hold-buffers: FAIL. [0-9]+ hold buffers. limit 100$$' $(HOLD_CASE)/check.log)
