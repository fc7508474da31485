# ==========================================================================
# port_changes.mk: timing model changes at the ports, by corner
# ==========================================================================

PYTHON              ?= python3
VIEW_DIR            ?= build/wfu/views
SELFTEST_DIR        ?= build/wfu/selftest
PORT_CHANGES        ?= scripts/timing_model_changes.py
PORT_CHANGE_CORNERS := slow typical fast

.PHONY: port-changes selftest-port-changes

# --------------------------------------------------------------------------
# Changes against an earlier release
# --------------------------------------------------------------------------

# BEFORE_VIEW_DIR holds the earlier release's views. Every corner is
# compared even when one fails.
port-changes: $(foreach corner,$(PORT_CHANGE_CORNERS),$(VIEW_DIR)/wfu_$(corner).lib)
	@test -n "$(BEFORE_VIEW_DIR)" || { echo "$@: FAIL, give BEFORE_VIEW_DIR, the folder of the earlier views"; exit 1; }
	@failed=0; \
	for corner in $(PORT_CHANGE_CORNERS); do \
	  $(PYTHON) $(PORT_CHANGES) $(BEFORE_VIEW_DIR)/wfu_$$corner.lib $(VIEW_DIR)/wfu_$$corner.lib \
	    $(VIEW_DIR)/port_changes_$$corner.txt || { echo "$@: FAIL at the $$corner corner"; failed=1; }; \
	done; \
	exit $$failed

# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------

# The small pair of models has a known answer. The second model counts in
# ns and pF, and moves one arc by exactly 0.1 ps and one capacitance by
# exactly 0.001 fF, which are not listed. An output whose arc moves is
# listed with both its earliest and latest arc. A copy of it cut off inside
# the cell must be refused.
PORT_CASE        = $(SELFTEST_DIR)/port_changes
PORT_CASE_BEFORE = tests/cases/timing_model_small_before.lib
PORT_CASE_AFTER  = tests/cases/timing_model_small_after.lib

define PORT_CASE_EXPECTED
dep_retest_valid         arc added    rst_n            none -> 360.00..360.00 ps combinational positive_unate cell_fall #0
dep_retest_valid         arc added    rst_n            none -> 350.00..350.00 ps combinational positive_unate cell_rise #0
rast_ready               earliest arc clk            480.50 ->     480.61 ps
rast_ready               latest arc   clk            830.69 ->     830.69 ps
ring_out[0]              earliest arc ring_clk       300.00 ->     299.85 ps
ring_out[0]              latest arc   ring_clk       650.00 ->     650.00 ps
ring_out[1]              arc removed  ring_clk   640.00..640.00 ->       none ps rising_edge cell_fall #1
ring_out[1]              arc removed  ring_clk   600.00..650.00 ->       none ps rising_edge cell_rise #1
ring_out[1]              earliest arc ring_clk       300.00 ->     300.00 ps
ring_out[1]              latest arc   ring_clk       650.00 ->     310.00 ps
rst_n                    capacitance  -               0.500 ->      0.501 fF
warp_ready               earliest arc clk             12.30 ->      12.40 ps
warp_valid               earliest arc clk            600.00 ->     600.00 ps
warp_valid               latest arc   clk            700.25 ->     700.36 ps
endef
export PORT_CASE_EXPECTED

selftest-port-changes: $(PORT_CHANGES) $(PORT_CASE_BEFORE) $(PORT_CASE_AFTER)
	@rm -rf $(PORT_CASE)
	@mkdir -p $(PORT_CASE)

# Known answer
	@$(PYTHON) $(PORT_CHANGES) $(PORT_CASE_BEFORE) $(PORT_CASE_AFTER) $(PORT_CASE)/port_changes.txt \
	  > $(PORT_CASE)/compare.log 2>&1 || \
	  { cat $(PORT_CASE)/compare.log; echo "$@: FAIL, the comparison did not run"; exit 1; }
	@head -n 1 $(PORT_CASE)/port_changes.txt | grep -F '$(PORT_CASE_BEFORE)' | grep -qF '$(PORT_CASE_AFTER)' || \
	  { echo "$@: FAIL, the header does not name both models"; exit 1; }
	@printf '%s\n' "$$PORT_CASE_EXPECTED" | tr -s ' ' | sort > $(PORT_CASE)/expected.txt
	@tail -n +2 $(PORT_CASE)/port_changes.txt | tr -s ' ' | sort > $(PORT_CASE)/listed.txt
	@diff $(PORT_CASE)/expected.txt $(PORT_CASE)/listed.txt > $(PORT_CASE)/difference.txt || \
	  { cat $(PORT_CASE)/difference.txt; echo "$@: FAIL, the listed changes differ from the expected ones"; exit 1; }
	@ports=$$(cut -d ' ' -f 1 $(PORT_CASE)/expected.txt | sort -u | wc -l); \
	grep -q "^$$ports ports changed" $(PORT_CASE)/compare.log || \
	  { cat $(PORT_CASE)/compare.log; echo "$@: FAIL, the count is not $$ports ports"; exit 1; }

# Model cut off
	@head -n 150 $(PORT_CASE_AFTER) > $(PORT_CASE)/truncated.lib
	@if $(PYTHON) $(PORT_CHANGES) $(PORT_CASE_BEFORE) $(PORT_CASE)/truncated.lib $(PORT_CASE)/truncated.txt \
	    > $(PORT_CASE)/truncated.log 2>&1; then \
	  echo "$@: FAIL, the comparison passed a model cut off"; exit 1; \
	fi
	@grep -q 'ends inside cell' $(PORT_CASE)/truncated.log || \
	  { cat $(PORT_CASE)/truncated.log; echo "$@: FAIL, the cut-off model was refused for another reason"; exit 1; }
	@echo "$@: PASS, $$(wc -l < $(PORT_CASE)/listed.txt) changes listed as expected, the cut-off model refused"

# --------------------------------------------------------------------------
# Lists of the integration notes
# --------------------------------------------------------------------------

# The lists of the integration notes are committed, and this rule is their
# generator. BEFORE_VIEW_DIR holds the views of the release named by
# BEFORE_RELEASE. The lists of releases 2.0 against 1.2 and 2.1 against 2.0
# stand in doc/port_changes/2.0 and doc/port_changes/2.1.
BEFORE_RELEASE      ?= release 2.1, commit dbbf68a
PORT_CHANGE_DOC_DIR ?= doc/port_changes/2.1.1

.PHONY: doc-port-changes
doc-port-changes: port-changes
	@mkdir -p $(PORT_CHANGE_DOC_DIR)
	@for corner in $(PORT_CHANGE_CORNERS); do \
	  { echo "# Generated by make doc-port-changes with $(PORT_CHANGES): the $$corner timing model of"; \
	    echo "# $(BEFORE_RELEASE), against this release's, changes above 0.1 ps and 0.001 fF"; \
	    tail -n +2 $(VIEW_DIR)/port_changes_$$corner.txt; } > $(PORT_CHANGE_DOC_DIR)/$$corner.txt; \
	  echo "$(PORT_CHANGE_DOC_DIR)/$$corner.txt: $$(cut -d ' ' -f 1 $(PORT_CHANGE_DOC_DIR)/$$corner.txt | grep -v '^#' | sort -u | wc -l) ports"; \
	done
