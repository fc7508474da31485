# ==========================================================================
# pins.mk: pin table of release 1.2 and the pin check
# ==========================================================================

# Included after flow/flow.mk, whose self-test macros and settings it uses.
# Release 2.0 must keep the signal pins, pin order, outline and M9 supply
# straps of release 1.2. They stand in a committed table, extracted from
# the final DEF of the release 1.2 build, because no 1.2 layout database
# is committed.
TCLSH           ?= tclsh
PIN_TABLE       ?= tests/cases/pin_table_1.2.txt
PIN_SCRIPTS     := scripts/pin_table.tcl scripts/check_pins.tcl
PIN_SOURCE      ?= the final DEF of the release 1.2 build, commit 69eb314
PIN_DIR         ?= $(BUILD)/pins
PIN_START_DEF   := $(PIN_DIR)/pins_1.2.def

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

# The table is committed, and this rule is its generator. It runs only on
# the release 1.2 build, given on the command line.
.PHONY: pin-table
pin-table: scripts/pin_table.tcl
	@test -n '$(PIN_SOURCE_DEF)' || { echo "pin-table: give PIN_SOURCE_DEF, the final DEF of the release 1.2 build"; exit 1; }
	$(TCLSH) scripts/pin_table.tcl '$(PIN_SOURCE_DEF)' $(PIN_TABLE) '$(PIN_SOURCE)'

# Start layout for the sign-off's frozen items: rows, macros, pins and
# straps of the table, without wiring
$(PIN_START_DEF): scripts/pin_table_def.tcl scripts/pin_table.tcl $(PIN_TABLE)
	@mkdir -p $(@D)
	$(TCLSH) scripts/pin_table_def.tcl $(PIN_TABLE) $@

# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

.PHONY: check-pins
check-pins: $(PIN_SCRIPTS) $(PIN_TABLE) $(LAYOUT_DIR)/13_eco.odb
	$(TCLSH) scripts/check_pins.tcl $(PIN_TABLE) $(FINAL_DEF)

# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------

# One signal pin of the final DEF moved along its edge by a few tracks of
# its layer
SELFTEST_PIN    ?= warp_data[0]
SELFTEST_TRACKS ?= 4
PINS_CASE       := $(SELFTEST_DIR)/pins

.PHONY: selftest-pins
selftest-pins: $(PIN_SCRIPTS) $(PIN_TABLE) $(LAYOUT_DIR)/13_eco.odb tests/cases/pin_moved.tcl
	$(call make_case,$@,$(PINS_CASE),\
	  $(TCLSH) tests/cases/pin_moved.tcl $(FINAL_DEF) $(PINS_CASE)/moved_pin.def '$(SELFTEST_PIN)' $(SELFTEST_TRACKS))
	$(call expect_failure,$@,\
	  $(TCLSH) scripts/check_pins.tcl $(PIN_TABLE) $(PINS_CASE)/moved_pin.def,\
	  $(PINS_CASE)/check.log,\
	  grep -F 'FAIL pin $(SELFTEST_PIN):' $(PINS_CASE)/check.log)
