# ==========================================================================
# own_checks.mk: scan and reset simulations, equivalence self-test, mutant proof
# ==========================================================================

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

CHECK_DIR       ?= $(BUILD)/checks
CHECK_NETLIST   ?= $(FINAL_NETLIST)
CHECK_CHAINS    ?= $(LAYOUT_DIR)/scan_chains.txt
CHECK_RTL       ?= $(RTL)
CHECK_THREADS   ?= 3
CHECK_SEED      ?= 1
CHECK_TIMEOUT_S ?= 600

MACRO_MODEL     := tb/fakeram_256x64_model.sv
CELL_MODEL_DIR  := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS     := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
CELL_MODEL_LIST := $(CHECK_DIR)/cells/models.f

SIM_OPTIONS      = --seed $(CHECK_SEED) --threads $(CHECK_THREADS) --timescale 1ns/1ps

# Netlists run on the cells' functions alone, from an unknown start
SIM_NETLIST      = -nospecify

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so the models are copied under their names.
$(CELL_MODEL_LIST): $(CELL_MODELS)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for model in $(CELL_MODELS); do \
	  test -f $$model || { echo "cell model $$model missing" >&2; exit 1; }; \
	  echo "-v $$(realpath $$model)"; \
	  for flavour in L SL; do \
	    copy=$(@D)/$$(basename $$model .v)_$$flavour.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy; \
	    echo "-v $$(realpath $$copy)"; \
	  done; \
	done > $@.partial
	@mv -f $@.partial $@

# --------------------------------------------------------------------------
# Runner
# --------------------------------------------------------------------------

# Runs one simulation under a time limit. Only exit 0 with the bench's own
# PASS line passes. A crash, an error or the limit fails.
# $(call simulate,NAME,FOLDER,FILES,TOP,OPTIONS,BENCH_LINE)
define simulate
	@start=$$(date +%s); \
	status=0; \
	timeout --kill-after=10 $(CHECK_TIMEOUT_S) $(SIM) sim $(3) --top $(4) $(SIM_OPTIONS) $(5) > $(2)/run.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q '^$(6): PASS' $(2)/run.log; then \
	  grep '^$(6): PASS' $(2)/run.log; \
	  echo "$(1): PASS in $$seconds s"; \
	else \
	  if grep -qE '^($(6)|ERROR)' $(2)/run.log; then \
	    grep -E '^($(6)|ERROR)' $(2)/run.log | head -n 40; \
	  else \
	    tail -n 20 $(2)/run.log; \
	  fi; \
	  if [ $$status -eq 124 ]; then reason="no end within $(CHECK_TIMEOUT_S) s"; \
	  elif [ $$status -ne 0 ]; then reason="simulator exit $$status"; \
	  else reason="no PASS line from the bench"; fi; \
	  echo "$(1): FAIL, $$reason, log $(2)/run.log"; \
	  exit 1; \
	fi
endef

# $(call require,CHECK,FILES)
define require
	@for input in $(2); do \
	  test -s $$input || { echo "$(1): FAIL, $$input missing"; exit 1; }; \
	done
endef

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------

SCAN_DIR := $(CHECK_DIR)/scan

.PHONY: check-scan
check-scan: $(CELL_MODEL_LIST)
	$(call require,check-scan,$(CHECK_NETLIST) $(CHECK_CHAINS) $(MACRO_MODEL))
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@$(TCLSH) tests/scan/chain_parameters.tcl $(CHECK_CHAINS) $(SCAN_DIR)/scan_chains.svh \
	  || { echo "check-scan: FAIL, chain list $(CHECK_CHAINS) rejected"; exit 1; }
	$(call simulate,check-scan,$(SCAN_DIR),\
	  -f $(CELL_MODEL_LIST) $(MACRO_MODEL) $(CHECK_NETLIST) tests/scan/scan_shift_tb.sv,\
	  scan_shift_tb,$(SIM_NETLIST) +incdir+$(SCAN_DIR),scan shift)

# --------------------------------------------------------------------------
# Reset from an unknown state
# --------------------------------------------------------------------------

RESET_X_DIR := $(CHECK_DIR)/reset_x

.PHONY: check-reset-x
check-reset-x: $(CELL_MODEL_LIST)
	$(call require,check-reset-x,$(CHECK_NETLIST) $(CHECK_RTL) $(MACRO_MODEL))
	@rm -rf $(RESET_X_DIR)
	@mkdir -p $(RESET_X_DIR)/rtl $(RESET_X_DIR)/netlist
	$(call simulate,check-reset-x rtl,$(RESET_X_DIR)/rtl,\
	  -f $(CELL_MODEL_LIST) $(MACRO_MODEL) $(CHECK_RTL) tests/reset/reset_x_tb.sv,\
	  reset_x_tb,,reset x)
	$(call simulate,check-reset-x netlist,$(RESET_X_DIR)/netlist,\
	  -f $(CELL_MODEL_LIST) $(MACRO_MODEL) $(CHECK_NETLIST) tests/reset/reset_x_tb.sv,\
	  reset_x_tb,$(SIM_NETLIST),reset x)
	@echo "check-reset-x: PASS"

# --------------------------------------------------------------------------
# Held words of the ring crossing under either reset
# --------------------------------------------------------------------------

HANDSHAKE_DIR   ?= $(CHECK_DIR)/reset_handshake
HANDSHAKE_BENCH := tests/reset/handshake_reset_tb.sv

.PHONY: check-reset-handshake
check-reset-handshake: $(CELL_MODEL_LIST)
	$(call require,check-reset-handshake,$(CHECK_RTL) $(MACRO_MODEL) $(HANDSHAKE_BENCH))
	@rm -rf $(HANDSHAKE_DIR)
	@mkdir -p $(HANDSHAKE_DIR)
	$(call simulate,check-reset-handshake,$(HANDSHAKE_DIR),\
	  -f $(CELL_MODEL_LIST) $(MACRO_MODEL) $(CHECK_RTL) $(HANDSHAKE_BENCH),\
	  handshake_reset_tb,,handshake reset)

# The bench runs on a copy of the RTL with the crossing of release 2.1, whose
# core reset reloads the held snapshot word while the ring may capture it,
# and must fail there on snapshot_value. Outside CI and sign-off.
HANDSHAKE_PATCH ?= tests/cases/held_word_reset_2.1.patch
HANDSHAKE_CASE   = $(SELFTEST_DIR)/reset_handshake

.PHONY: selftest-reset-handshake
selftest-reset-handshake: $(CELL_MODEL_LIST)
	$(call require,$@,$(HANDSHAKE_PATCH))
	@rm -rf $(HANDSHAKE_CASE)
	@mkdir -p $(HANDSHAKE_CASE)
	@cp -R $(RTL_DIR) $(HANDSHAKE_CASE)/$(RTL_DIR)
	@patch -d $(HANDSHAKE_CASE) -p1 --quiet --no-backup-if-mismatch --reject-file=- < $(HANDSHAKE_PATCH) \
	  || { echo "$@: FAIL, $(HANDSHAKE_PATCH) does not apply"; exit 1; }
	@if diff -rq $(RTL_DIR) $(HANDSHAKE_CASE)/$(RTL_DIR) > /dev/null; then \
	  echo "$@: FAIL, $(HANDSHAKE_PATCH) changes nothing"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory check-reset-handshake CHECK_RTL='$(addprefix $(HANDSHAKE_CASE)/,$(RTL))' \
	      HANDSHAKE_DIR=$(HANDSHAKE_CASE)/check > $(HANDSHAKE_CASE)/check.log 2>&1; then \
	  echo "$@: FAIL, the check passed the 2.1 crossing, log $(HANDSHAKE_CASE)/check.log"; exit 1; \
	fi; \
	if ! grep -m 1 '^handshake reset: FAIL, .*: snapshot_value changed from ' $(HANDSHAKE_CASE)/check/run.log; then \
	  tail -n 20 $(HANDSHAKE_CASE)/check.log; \
	  echo "$@: FAIL, no change of snapshot_value seen, log $(HANDSHAKE_CASE)/check.log"; exit 1; \
	fi; \
	echo "$@: PASS, the check failed on the 2.1 crossing"

# --------------------------------------------------------------------------
# Equivalence self-test
# --------------------------------------------------------------------------

# The final netlist proof runs on a copy in which the gate ahead of one
# port is swapped for its dual, and must end in eqcheck's exit 1, a
# difference. Exit 2, no answer within the budget, does not count.
# ring_out[0] is gated with its reset pin after the flop, so the swapped
# gate shows in the first cycle after reset. Outside CI and sign-off.
SELFTEST_DIR      ?= $(BUILD)/selftest
SELFTEST_PORT     ?= ring_out[0]
EQUIV_CASE        := $(SELFTEST_DIR)/equivalence
EQUIV_CASE_RUN    := $(BUILD)/equivalence/selftest

.PHONY: selftest-equivalence
selftest-equivalence: $(FINAL_NETLIST) $(SYNTH_NETLIST) tests/cases/netlist_gate_swapped.tcl
	@rm -rf $(EQUIV_CASE) $(EQUIV_CASE_RUN) $(EQUIV_CASE_RUN).sha256
	@mkdir -p $(EQUIV_CASE)
	@$(TCLSH) tests/cases/netlist_gate_swapped.tcl $(FINAL_NETLIST) $(EQUIV_CASE)/$(DESIGN)_final.v '$(SELFTEST_PORT)' \
	  || { echo "$@: FAIL, no bad copy"; exit 1; }
	@if $(MAKE) --no-print-directory equivalence EQUIV_STAGE=selftest \
	      EQUIV_NETLIST=$(EQUIV_CASE)/$(DESIGN)_final.v > $(EQUIV_CASE)/check.log 2>&1; then \
	  echo "$@: FAIL, the check passed the bad copy, log $(EQUIV_CASE)/check.log"; exit 1; \
	fi; \
	if ! grep -F 'Found difference for PO: $(SELFTEST_PORT) ' $(EQUIV_CASE_RUN)/eqcheck.out \
	   || ! grep -F 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_CASE_RUN)/eqcheck.out; then \
	  tail -n 20 $(EQUIV_CASE)/check.log; \
	  echo "$@: FAIL, the check did not find the difference at $(SELFTEST_PORT), log $(EQUIV_CASE)/check.log"; \
	  exit 1; \
	fi; \
	echo "$@: PASS, the check failed on the bad copy"

# --------------------------------------------------------------------------
# Late flag control mutant
# --------------------------------------------------------------------------

# The control mutant with every late flag reset to 1 survives the bench.
# The synthesized netlist, which equals the RTL, is proved against the
# mutated copy from reset. The job's mode replace pairs no registers, so a
# pass would show that no port tells the two apart. Only exit 0 passes.
# On 2.0 the checker finds no relation between the two sets of flags, which
# differ until each entry is first written, and ends without an answer
# (exit 2) within the budget, so the target fails. With
# tests/cases/prefetch_count_reset_one.patch as MUTANT_PATCH it must end in
# exit 1. Outside CI and sign-off.
MUTANT_PATCH    ?= tests/cases/late_flag_reset_one.patch
MUTANT_DIR      ?= $(BUILD)/mutants/late_flag
MUTANT_NETLIST  ?= $(SYNTH_NETLIST)
MUTANT_STAGES   ?= $(SYNTH_STAGES)
MUTANT_RTL       = $(addprefix $(MUTANT_DIR)/,$(RTL))

.PHONY: prove-late-flag-mutant
prove-late-flag-mutant: $(MUTANT_NETLIST) $(MACRO_LIST)
	$(call require,$@,$(MUTANT_NETLIST) $(MUTANT_STAGES)/hints.lec $(MUTANT_PATCH))
	@rm -rf $(MUTANT_DIR)
	@mkdir -p $(MUTANT_DIR)
	@cp -R $(RTL_DIR) $(MUTANT_DIR)/$(RTL_DIR)
	@patch -d $(MUTANT_DIR) -p1 --quiet --no-backup-if-mismatch --reject-file=- < $(MUTANT_PATCH) \
	  || { echo "$@: FAIL, $(MUTANT_PATCH) does not apply"; exit 1; }
	@if diff -rq $(RTL_DIR) $(MUTANT_DIR)/$(RTL_DIR) > /dev/null; then \
	  echo "$@: FAIL, $(MUTANT_PATCH) changes nothing"; exit 1; \
	fi
	@diff -r $(RTL_DIR) $(MUTANT_DIR)/$(RTL_DIR) > $(MUTANT_DIR)/mutation.diff || true
	$(call prove_equivalence,$(MUTANT_DIR)/proof,$(MUTANT_NETLIST),$(MUTANT_STAGES),$(MUTANT_RTL))
	@grep -F 'Verdict: EQUIVALENT (exit 0)' $(MUTANT_DIR)/proof/eqcheck.out > /dev/null \
	  || { echo "$@: FAIL, no verdict line, log $(MUTANT_DIR)/proof/eqcheck.out"; exit 1; }
	@echo "$@: PASS, $(MUTANT_PATCH) is not seen at the ports from reset"
