# Giske-TAS own checks

FINAL_DB ?= build/giske_tas/6_final.odb
OWN_BUILD ?= build/own_checks
CASE_DB ?= $(FINAL_DB)
CTS_DB ?= $(CASE_DB)
OWN_CHECKS := scan_shift reset_x utilization clock_skew vt_share idle_power scan_enable
ECO_CHECKS := $(OWN_CHECKS) banned_cells frozen_layout views
OWN_CASES := scan_stuck_chain reset_unknown_ready utilization_overfull skew_early_macro slvt_heavy power_gates_bypassed \
  banned_cell_kept kit_banned_cells frozen_layout_moved_macro frozen_layout_cut_strap views_missing_pin views_shifted_arc \
  scan_enable_held
CHECKS ?= $(OWN_CHECKS)
export OWN_BUILD

# Kit update beside the final database, and the database that the ECO starts from
KIT_UPDATE ?= $(dir $(FINAL_DB))kit_update
FROZEN_DB ?= $(CASE_DB)

# Command of each check, given a database or netlist
own_command_scan_shift = python3 scripts/scan_shift.py $(1)
own_command_reset_x = python3 scripts/reset_x.py $(1)
own_command_utilization = CHECK_DB=$(1) openroad -no_init -exit scripts/utilization.tcl
own_command_clock_skew = CHECK_DB=$(1) openroad -no_init -exit scripts/clock_skew.tcl
own_command_vt_share = CHECK_DB=$(1) openroad -no_init -exit scripts/vt_share.tcl
own_command_idle_power = python3 scripts/idle_power.py $(1)
own_command_banned_cells = CHECK_DB=$(1) BANNED=$(KIT_UPDATE)/dont_use.txt openroad -no_init -exit scripts/banned_cells.tcl
own_command_views = CHECK_DB=$(1) openroad -no_init -exit scripts/check_views.tcl
own_command_frozen_layout = CHECK_DB=$(1) START_DB=$(FROZEN_DB) openroad -no_init -exit scripts/frozen_layout.tcl
own_command_scan_enable = CHECK_DB=$(1) openroad -no_init -exit scripts/scan_enable.tcl

# Bad input of each check
case_check_scan_stuck_chain := scan_shift
case_check_reset_unknown_ready := reset_x
case_check_utilization_overfull := utilization
case_check_skew_early_macro := clock_skew
case_check_slvt_heavy := vt_share
case_check_power_gates_bypassed := idle_power
case_check_banned_cell_kept := banned_cells
case_check_kit_banned_cells := banned_cells
case_check_frozen_layout_moved_macro := frozen_layout
case_check_views_missing_pin := views
case_check_views_shifted_arc := views
case_check_frozen_layout_cut_strap := frozen_layout
case_check_scan_enable_held := scan_enable

# Database that each Tcl case edits
case_db = $(if $(filter skew_early_macro,$(1)),$(CTS_DB),$(CASE_DB))

.PHONY: own-checks own-cases $(addprefix check_,$(ECO_CHECKS)) $(addprefix case_,$(OWN_CASES))

# One check on the final database
$(addprefix check_,$(ECO_CHECKS)): check_%:
	@mkdir -p $(OWN_BUILD)/logs
	set -o pipefail; $(call own_command_$*,$(FINAL_DB)) 2>&1 | tee $(OWN_BUILD)/logs/$*.log

# Run every check and count the results
own-checks:
	@mkdir -p $(OWN_BUILD)/logs
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check_$$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own checks: $$check failed"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Make one bad input and see its check fail on it
# A Tcl case edits a copy of CASE_DB (CTS_DB for the skew case), a netlist case is read as it is,
# and a constraints case is read with CASE_DB in place of the shift mode's file.
$(addprefix case_,$(OWN_CASES)): case_%:
	@mkdir -p $(OWN_BUILD)/cases
	@if [ -f tests/cases/$*.tcl ]; then \
	  CHECK_DB=$(call case_db,$*) CASE_OUT=$(OWN_BUILD)/cases/$*.odb openroad -no_init -exit tests/cases/$*.tcl; \
	  input=$(OWN_BUILD)/cases/$*.odb; \
	elif [ -f tests/cases/$*.sdc ]; then \
	  export SCAN_SDC=tests/cases/$*.sdc; \
	  input=$(CASE_DB); \
	else \
	  input=tests/cases/$*.v; \
	fi; \
	if $(call own_command_$(case_check_$*),$$input) > $(OWN_BUILD)/cases/$*.log 2>&1; then \
	  tail -n 5 $(OWN_BUILD)/cases/$*.log; echo "case $*: $(case_check_$*) passed a bad input"; exit 1; \
	else \
	  grep -h "FAIL" $(OWN_BUILD)/cases/$*.log | tail -n 3; echo "case $*: $(case_check_$*) failed as it must"; \
	fi

# Run every case and count the results
own-cases:
	@passed=0; failed=0; \
	for case in $(OWN_CASES); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) case_$$case; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "own cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
