# ==========================================================================
# Makefile: build and checks of the warp formation unit
# ==========================================================================

.DEFAULT_GOAL := all
SHELL         := bash
.DELETE_ON_ERROR:

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

DESIGN         := wfu
BUILD          := build/$(DESIGN)
THREADS        ?= 4
OPEN_WARPS     ?=
PYTHON         ?= python3
TCLSH          ?= tclsh
SIGNOFF        ?= signoff

include tools/tools.mk

# Design sources
design_key      = $(shell $(PYTHON) -c 'import json; value = json.load(open("design.json"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
RTL            := $(call design_key,["files"])
MACROS         := $(call design_key,["macros"])
CLOCKS         := clk ring_clk
RESETS         := rst_n ring_rst_n
PARAMETERS     := $(if $(OPEN_WARPS),OPEN_WARPS=$(OPEN_WARPS))

# Constraints by mode
SDC_FUNC       := constraints/$(DESIGN)_func.sdc
SDC_SHIFT      := constraints/$(DESIGN)_shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff
SIGNOFF_CONFIG := signoff/$(DESIGN)_900mhz.toml

# Scan ports that the layout stitches
SCAN_ENABLE    := scan_en
SCAN_OUTPUTS   := scan_out

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------

# Library lists as the platform's own settings give them, in LVT, RVT, SLVT
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
platform_key    = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(PLATFORM_DIR)/config.mk \
                    --eval='print-%: ; @echo $$($$*)' PLATFORM_DIR=$(PLATFORM_DIR) \
                    ASAP7_USE_VT='LVT RVT SLVT' print-$(1))
SLOW_LIBS      := $(call platform_key,WC_NLDM_LIB_FILES)
TYPICAL_LIBS   := $(call platform_key,TC_NLDM_LIB_FILES)
FAST_LIBS      := $(call platform_key,BC_NLDM_LIB_FILES)
TECH_LEF       := $(call platform_key,TECH_LEF)
CELL_LEFS      := $(call platform_key,SC_LEF) $(call platform_key,ADDITIONAL_LEFS)
CELL_GDS       := $(call platform_key,GDS_FILES)
PLATFORM_DONT_USE := $(call platform_key,DONT_USE_CELLS)

# LVT is the main flavour and SLVT serves the critical paths. RVT cells
# give only hold buffers, which pad more delay a cell (flow/kit.tcl).
VT_DONT_USE    ?= *_ASAP7_75t_R
DONT_USE       := $(PLATFORM_DONT_USE) $(VT_DONT_USE)
export VT_DONT_USE

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stage redoes when the content of its inputs changes, not their dates.
# Its stamp is rewritten only when the hash of its inputs differs
# $(call stamp,FILES,SETTINGS)
define stamp
	mkdir -p $(@D)
	{ sha256sum $(1); printf '%s\n' '$(subst ','\'',$(strip $(2)))'; } > $@.new
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# A stage whose inputs change while it runs fails rather than mixes them
# $(call unchanged,STAMP)
define unchanged
	grep -E '^[0-9a-f]{64}  ' $(1) | sha256sum --quiet -c - \
	  || { echo "$(1): inputs changed during the run"; exit 1; }
endef

.PHONY: FORCE
FORCE:

# --------------------------------------------------------------------------
# Macro list
# --------------------------------------------------------------------------

MACRO_LIST     := $(BUILD)/macros/macro_list.txt
MACRO_KIT_VIEWS := $(wildcard $(PLATFORM_DIR)/lef/*.lef $(PLATFORM_DIR)/lib/*/fake* $(PLATFORM_DIR)/gds/fake*)
macro_views     = $(shell awk -v names='$(MACROS)' -v view=$(1) \
                    'BEGIN { split(names, list, " "); for (i in list) wanted[list[i]] = 1 } \
                     !/^#/ && ($$1 in wanted) && $$2 == view { print $$4 }' $(MACRO_LIST))
MACRO_LIBS      = $(call macro_views,lib)
MACRO_LEFS      = $(call macro_views,lef)

.PHONY: macros
macros: $(MACRO_LIST)

$(BUILD)/macros/inputs.sha256: FORCE
	@$(call stamp,scripts/derive_macro_list.tcl $(MACRO_KIT_VIEWS),$(PLATFORM_DIR))

$(MACRO_LIST): $(BUILD)/macros/inputs.sha256
	$(TCLSH) scripts/derive_macro_list.tcl $(PLATFORM_DIR) $@

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

SYNTH_DIR      := $(BUILD)/synth
SYNTH_RUN      := $(SYNTH_DIR)/run
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN)_synth.v
SYNTH_STAGES   := $(SYNTH_RUN)/stages

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(MACRO_LIST) FORCE
	@$(call stamp,design.json $(RTL) $(SDC_FUNC) $(MACRO_LIST) tools/tools.mk tools/synth.tcl,\
	  $(PARAMETERS) $(SLOW_LIBS) $(DONT_USE) $(THREADS) $(SYNTH_VERSION))

$(SYNTH_RUN)/done: $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(@D)
	$(call synthesize,$(SYNTH_RUN))
	$(call unchanged,$<)
	cat $(SYNTH_RUN)/$(DESIGN).cells.txt
	touch $@

# A netlist equal to the last one keeps its date, so the layout stands
$(SYNTH_NETLIST): $(SYNTH_RUN)/done
	@cmp -s $(SYNTH_RUN)/$(DESIGN)_synth.v $@ || cp $(SYNTH_RUN)/$(DESIGN)_synth.v $@

# --------------------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------------------

# flow/flow.mk holds the layout stages, run by $(PNR) from tools/tools.mk.
# It reads the settings above and these, and provides the targets
# layout-global-place (placed DEF and netlist with stitched chains and
# spare cells),
# layout-check (floorplan and scan targets), layout-final (routed DEF,
# netlist and GDS), layout-views (hand-off views) and layout-clock-check
LAYOUT_DIR     := $(BUILD)
NETLIST        := $(SYNTH_NETLIST)
RTL_DIR        := rtl
LIMITS         := signoff/$(DESIGN)_900mhz.limits.toml

-include flow/flow.mk

# Pin table of release 1.2, the start layout of the sign-off's frozen
# items and the pin check: pin-table, check-pins, selftest-pins
include flow/pins.mk

# Timing model changes against an earlier release: port-changes,
# selftest-port-changes
include flow/port_changes.mk

# flow/metal_eco.mk holds the metal-only ECO rehearsal on a copy of the
# final layout: metal-eco and metal-eco-signoff
include flow/metal_eco.mk

PLACED_DEF     ?= $(LAYOUT_DIR)/6_1_spares.def
PLACED_NETLIST ?= $(LAYOUT_DIR)/6_1_spares.v
FINAL_NETLIST  ?= $(LAYOUT_DIR)/final/$(DESIGN)_final.v

$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/6_1_spares.odb

# Global placement gate: unconstrained endpoints, constraints that match
# nothing, illegal macros and unconnected supplies
PLACE_CHECK    := $(BUILD)/checks/placed.log

.PHONY: check-place
check-place: $(PLACE_CHECK)

$(PLACE_CHECK): $(PLACED_DEF) $(MACRO_LIST) $(SDC_FUNC) scripts/check_placed.tcl
	mkdir -p $(@D)
	CHECK_DEF='$(PLACED_DEF)' \
	CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	CHECK_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	CHECK_SDC='$(SDC_FUNC)' \
	CHECK_MACROS='$(MACROS)' \
	$(PNR) -log $@.partial scripts/check_placed.tcl
	mv -f $@.partial $@

# --------------------------------------------------------------------------
# Equivalence checking
# --------------------------------------------------------------------------

# The flow's last netlist: the placed one in CI, the routed one at sign-off
EQUIV_STAGE    ?= place
EQUIV_NETLIST  ?= $(PLACED_NETLIST)
EQUIV_DIR      := $(BUILD)/equivalence/$(EQUIV_STAGE)

.PHONY: equivalence
equivalence: $(EQUIV_DIR)/passed

$(EQUIV_DIR).sha256: $(EQUIV_NETLIST) $(SYNTH_NETLIST) FORCE
	@$(call stamp,design.json $(RTL) $(EQUIV_NETLIST) $(SYNTH_NETLIST) tools/tools.mk $(EQUIV_JOB) \
	  tools/strip_ports.tcl,$(PARAMETERS) $(SLOW_LIBS) $(SYNTH_VERSION) $(EQUIV_VERSION))

$(EQUIV_DIR)/passed: $(EQUIV_DIR).sha256
	$(call prove_equivalence,$(EQUIV_DIR),$(EQUIV_NETLIST),$(SYNTH_STAGES))
	$(call unchanged,$<)
	touch $@

# --------------------------------------------------------------------------
# Protocol models
# --------------------------------------------------------------------------

# make model, outside continuous integration
-include models/model.mk

# --------------------------------------------------------------------------
# Project checks
# --------------------------------------------------------------------------

.PHONY: check-macro
check-macro: $(MACRO_LIST)
	$(TCLSH) scripts/check_withdrawn_macro.tcl build $(MACRO_LIST)

# The withdrawn-macro check must fail on a netlist that names the macro
.PHONY: check-selftest
check-selftest: $(SYNTH_NETLIST) $(MACRO_LIST)
	scratch=$$(mktemp -d) && trap 'rm -rf "$$scratch"' EXIT && \
	sed 's/^endmodule/  fakeram_256x128 u_withdrawn ();\nendmodule/' $(SYNTH_NETLIST) > $$scratch/$(DESIGN)_bad.v && \
	if $(TCLSH) scripts/check_withdrawn_macro.tcl $$scratch $(MACRO_LIST); then \
	  echo "check-selftest: the check passed a netlist that holds the withdrawn macro"; exit 1; \
	fi && echo "check-selftest: the check failed on the bad netlist, as it must"

# The withdrawn-macro, floorplan, chain membership, clock tree, timing model, equivalence,
# hold-buffer, pin table, port change and crossing reset checks, each on a bad copy of its
# input and one after another, also under -j. Outside continuous integration and sign-off.
SELFTESTS := check-selftest selftest-floorplan selftest-floorplan-chain selftest-clock-tree selftest-timing-model selftest-equivalence \
             selftest-hold-buffers selftest-pins selftest-port-changes selftest-reset-handshake

.PHONY: selftest
selftest:
	@failed=0; \
	for target in $(SELFTESTS); do \
	  $(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	exit $$failed

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

.PHONY: ci ci-function ci-layout
ci: ci-function ci-layout

# The held words of the ring crossing under either reset run beside the bench
ci-function: check-reset-handshake
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# The withdrawn-macro check runs last, once the layout has written its views
ci-layout: check-place equivalence layout-check ci-early
	$(MAKE) check-macro

.PHONY: ci-early
ci-early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# --------------------------------------------------------------------------
# Whole runs
# --------------------------------------------------------------------------

.PHONY: all
all: macros synth layout-views $(PIN_START_DEF)

# Every level from a clean checkout to GDS, then the sign-off command and
# every own check. Each step runs even when an earlier one failed, writes
# its log and prints one result line. The target fails at the end if any
# step failed or could not run. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_CORES   ?= 12
SIGNOFF_FLAGS   ?=
SIGNOFF_LOGS     = $(BUILD)/checks/signoff
SIGNOFF_SUMMARY  = $(SIGNOFF_LOGS)/summary.txt
SIGNOFF_NAME    := $(DESIGN)_900mhz

# $(call signoff_step,NAME,COMMAND)
define signoff_step
	@log=$(SIGNOFF_LOGS)/$(1).log; \
	start=$$(date +%s); \
	if $(2) > $$log 2>&1; then result=PASS; else result=FAIL; fi; \
	printf '%-18s %-4s %6d s  %s\n' '$(1)' $$result $$(( $$(date +%s) - start )) $$log | tee -a $(SIGNOFF_SUMMARY)
endef

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "sign-off of release 2.1.1 at $$(git rev-parse HEAD 2>/dev/null || echo 'an unknown commit'), $(THREADS) layout threads, $(SIGNOFF_CORES) sign-off cores" \
	  | tee $(SIGNOFF_SUMMARY)
	$(call signoff_step,build,$(MAKE) all)
	$(call signoff_step,equivalence,$(MAKE) equivalence EQUIV_STAGE=final EQUIV_NETLIST=$(FINAL_NETLIST))
	$(call signoff_step,withdrawn-macro,$(MAKE) check-macro)
	$(call signoff_step,floorplan-scan,$(MAKE) layout-check && $(MAKE) layout-check CHECK_DB=$(LAYOUT_DIR)/13_eco.odb)
	$(call signoff_step,clock-tree,$(MAKE) layout-clock-check)
	$(call signoff_step,scan-shift,$(MAKE) check-scan)
	$(call signoff_step,reset-x,$(MAKE) check-reset-x)
	$(call signoff_step,reset-handshake,$(MAKE) check-reset-handshake)
	$(call signoff_step,timing-model,$(MAKE) check-timing-model)
	$(call signoff_step,hold-buffers,$(MAKE) layout-hold-report)
	$(call signoff_step,spare-cells,$(MAKE) layout-spare-report)
	$(call signoff_step,pin-order,$(MAKE) check-east-edge-pins)
	$(call signoff_step,pins,$(MAKE) check-pins)
	$(call signoff_step,sign-off,$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS))
	@grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/sign-off.log | tail -n 1 | tee -a $(SIGNOFF_SUMMARY) \
	  || echo "sign-off: no verdict line" | tee -a $(SIGNOFF_SUMMARY)
	@if grep -qE '^[a-z0-9.-]+ +FAIL ' $(SIGNOFF_SUMMARY); then \
	  echo "make signoff: FAIL"; exit 1; \
	fi; \
	grep -qE '^SIGNOFF PASS $(SIGNOFF_NAME):' $(SIGNOFF_SUMMARY) || { echo "make signoff: FAIL, no SIGNOFF PASS"; exit 1; }; \
	echo "make signoff: PASS"

.PHONY: clean
clean:
	rm -rf $(BUILD)

# Scan shift and reset simulations, equivalence self-test: check-scan,
# check-reset-x, check-reset-handshake, selftest-reset-handshake,
# selftest-equivalence
include tools/own_checks.mk
