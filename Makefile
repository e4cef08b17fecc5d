# Giske-TAS build

SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c

BUILD ?= build/giske_tas
VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))

# Cells barred from mapping and repair
# The platform's config.mk overwrites DONT_USE_CELLS, so the list goes on make's command line.
# DFFHQx4 has no scan twin, which leaves synthesis with DFFHQN and the swap with SDFH.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

NETLIST := $(BUILD)/results/asap7/giske_tas/base/1_2_yosys.v
OPENROAD := openroad -no_init -exit
STAGE_FILES := flow/stage.tcl flow/layer_rc.tcl constraints/func.sdc

# Timing-driven global placement, left out in continuous integration for its run time
GPL_TIMING_DRIVEN ?= 1

export BUILD NETLIST DONT_USE_CELLS GPL_TIMING_DRIVEN
export TMPDIR := /tmp

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=8 \
	"VERILOG_FILES=$(VERILOG_FILES)" "DONT_USE_CELLS=$(DONT_USE_CELLS)"

# Run a stage when the hash of its inputs differs from its stamp
# Arguments: stage name, input files, output file, command.
define stage
	@mkdir -p $(BUILD)/logs
	@hash=$$( { cat $(2); echo "$(VERILOG_FILES) $(DONT_USE_CELLS) $(GPL_TIMING_DRIVEN)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(3) ] && [ -f $(BUILD)/$(1).stamp ] && [ "$$(cat $(BUILD)/$(1).stamp)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, kept $(3)"; \
	else \
	  rm -f $(BUILD)/$(1).stamp; \
	  echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  $(4) 2>&1 | tee $(BUILD)/logs/$(1).log; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(BUILD)/$(1).stamp; \
	fi
endef

.PHONY: synth floorplan global_place place repair cts groute route eco correlation final gds kit_update kit_eco kit_fix kit_gds views check_floorplan check_placed_scan_enable flow-ci

# Synthesis in ORFS
synth:
	$(call stage,1_synth,$(VERILOG_FILES) flow/config.mk flow/synth_keep.tcl constraints/func.sdc,$(NETLIST),\
	  $(ORFS) clean_synth && $(ORFS) synth)

# Floorplan, power grid and scan flops
floorplan: synth
	$(call stage,2_1_floorplan,$(NETLIST) flow/floorplan.tcl $(STAGE_FILES),$(BUILD)/2_1_floorplan.odb,\
	  $(OPENROAD) flow/floorplan.tcl)
	$(call stage,2_2_pdn,$(BUILD)/2_1_floorplan.odb flow/pdn.tcl $(STAGE_FILES),$(BUILD)/2_2_pdn.odb,\
	  $(OPENROAD) flow/pdn.tcl)
	$(call stage,2_3_scan_swap,$(BUILD)/2_2_pdn.odb flow/scan_swap.tcl $(STAGE_FILES),$(BUILD)/2_3_scan_swap.odb,\
	  $(OPENROAD) flow/scan_swap.tcl)

# Global placement and scan chains
global_place: floorplan
	$(call stage,3_1_global_place,$(BUILD)/2_3_scan_swap.odb flow/global_place.tcl $(STAGE_FILES),$(BUILD)/3_1_global_place.odb,\
	  $(OPENROAD) flow/global_place.tcl)
	$(call stage,3_2_scan_stitch,$(BUILD)/3_1_global_place.odb flow/scan_stitch.tcl $(STAGE_FILES),$(BUILD)/3_2_scan_stitch.odb,\
	  $(OPENROAD) flow/scan_stitch.tcl)

# Detailed placement and placed timing
place: global_place
	$(call stage,3_3_detail_place,$(BUILD)/3_2_scan_stitch.odb flow/detail_place.tcl $(STAGE_FILES),$(BUILD)/3_3_detail_place.odb,\
	  $(OPENROAD) flow/detail_place.tcl)

# Setup repair after placement
repair: place
	$(call stage,3_4_placed_repair,$(BUILD)/3_3_detail_place.odb flow/placed_repair.tcl $(STAGE_FILES),$(BUILD)/3_4_placed_repair.odb,\
	  $(OPENROAD) flow/placed_repair.tcl)

# Clock tree with setup repair, then hold repair at both corners
cts: repair
	$(call stage,4_1_cts,$(BUILD)/3_4_placed_repair.odb flow/cts.tcl flow/density.tcl flow/corners.tcl $(STAGE_FILES),$(BUILD)/4_1_cts.odb,\
	  $(OPENROAD) flow/cts.tcl)
	$(call stage,4_2_cts_hold,$(BUILD)/4_1_cts.odb flow/cts_hold.tcl flow/corners.tcl $(STAGE_FILES),$(BUILD)/4_2_cts_hold.odb,\
	  $(OPENROAD) flow/cts_hold.tcl)

# Global routing with antenna repair
groute: cts
	$(call stage,5_1_global_route,$(BUILD)/4_2_cts_hold.odb flow/global_route.tcl flow/corners.tcl $(STAGE_FILES),$(BUILD)/5_1_global_route.odb,\
	  $(OPENROAD) flow/global_route.tcl)

# Detailed routing
route: groute
	$(call stage,5_2_detail_route,$(BUILD)/5_1_global_route.odb flow/detail_route.tcl flow/corners.tcl $(STAGE_FILES),$(BUILD)/5_2_detail_route.odb,\
	  $(OPENROAD) flow/detail_route.tcl)

# Repair on extracted wires, then a detailed route of every signal net from its guides; a
# threshold speed-up of what the route leaves failing, and threshold recovery, on the saved
# route with the SPEF that its session extracted
# Each stage names the files that it sources, so that a change to the threshold recovery
# (flow/vt_recover.tcl) does not route the design again.
ECO_FILES := flow/eco_lib.tcl flow/clock_repair.tcl flow/corners.tcl $(STAGE_FILES)
RECOVER_FILES := flow/vt_recover.tcl flow/budgets.tcl $(ECO_FILES)
HOLD_FILES := flow/hold_steps.tcl $(RECOVER_FILES)

eco: route
	$(call stage,5_3_eco_route,$(BUILD)/5_2_detail_route.odb flow/eco.tcl flow/route_markers.tcl $(ECO_FILES),$(BUILD)/5_3_eco_route.odb,\
	  $(OPENROAD) flow/eco.tcl)
	$(call stage,5_4_speed,$(BUILD)/5_3_eco_route.odb $(BUILD)/reports/5_3_after.spef flow/speed.tcl $(HOLD_FILES),$(BUILD)/5_4_speed.odb,\
	  SPEED_FROM=5_3_eco_route SPEED_SPEF=$(BUILD)/reports/5_3_after.spef SPEED_TO=5_4_speed \
	  BANNED_CELLS=none $(OPENROAD) flow/speed.tcl)
	$(call stage,5_4_hold,$(BUILD)/5_4_speed.odb $(BUILD)/reports/5_3_after.spef flow/hold_fix.tcl $(HOLD_FILES),$(BUILD)/5_4_hold.odb,\
	  HOLD_FROM=5_4_speed HOLD_SPEF=$(BUILD)/reports/5_3_after.spef HOLD_TO=5_4_hold \
	  BANNED_CELLS=none $(OPENROAD) flow/hold_fix.tcl)
	$(call stage,5_4_recover,$(BUILD)/5_4_hold.odb $(BUILD)/reports/5_3_after.spef flow/recover.tcl $(RECOVER_FILES),$(BUILD)/5_4_recover.odb,\
	  RECOVER_FROM=5_4_hold RECOVER_SPEF=$(BUILD)/reports/5_3_after.spef RECOVER_TO=5_4_recover $(OPENROAD) flow/recover.tcl)

# Banned cells and wire capacitance of the kit update, derived from the installed kit
kit_update:
	$(call stage,kit_update,scripts/kit_update.py $(FLOW_HOME)/platforms/asap7/setRC.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules,$(BUILD)/kit_update/dont_use.txt,\
	  python3 scripts/kit_update.py $(BUILD)/kit_update)

# Kit-update ECO on the final database
# First round (swap, repair on estimates for the changed nets, route), threshold speed-up, and
# the threshold recovery that writes the post-ECO database.
KIT_UPDATE_FILES := $(addprefix $(BUILD)/kit_update/,dont_use.txt layer_rc.tcl rcx_patterns.rules)

kit_eco: final kit_update
	$(call stage,7_kit_eco_route,$(BUILD)/6_final.odb $(KIT_UPDATE_FILES) flow/kit_eco.tcl flow/route_markers.tcl $(ECO_FILES),$(BUILD)/7_kit_eco_route.odb,\
	  KIT_UPDATE=$(BUILD)/kit_update $(OPENROAD) flow/kit_eco.tcl)
	$(call stage,7_kit_eco_speed,$(BUILD)/7_kit_eco_route.odb $(BUILD)/reports/7_kit_eco_after.spef $(BUILD)/kit_update/dont_use.txt flow/speed.tcl $(HOLD_FILES),$(BUILD)/7_kit_eco_speed.odb,\
	  SPEED_FROM=7_kit_eco_route SPEED_SPEF=$(BUILD)/reports/7_kit_eco_after.spef SPEED_TO=7_kit_eco_speed \
	  BANNED_CELLS=$(BUILD)/kit_update/dont_use.txt $(OPENROAD) flow/speed.tcl)
	$(call stage,7_kit_eco_hold,$(BUILD)/7_kit_eco_speed.odb $(BUILD)/reports/7_kit_eco_after.spef $(BUILD)/kit_update/dont_use.txt flow/hold_fix.tcl $(HOLD_FILES),$(BUILD)/7_kit_eco_hold.odb,\
	  HOLD_FROM=7_kit_eco_speed HOLD_SPEF=$(BUILD)/reports/7_kit_eco_after.spef HOLD_TO=7_kit_eco_hold \
	  BANNED_CELLS=$(BUILD)/kit_update/dont_use.txt $(OPENROAD) flow/hold_fix.tcl)
	$(call stage,7_kit_eco,$(BUILD)/7_kit_eco_hold.odb $(BUILD)/reports/7_kit_eco_after.spef $(BUILD)/kit_update/dont_use.txt flow/recover.tcl $(RECOVER_FILES),$(BUILD)/7_kit_eco.odb,\
	  RECOVER_FROM=7_kit_eco_hold RECOVER_SPEF=$(BUILD)/reports/7_kit_eco_after.spef RECOVER_TO=7_kit_eco \
	  RECOVER_WRITE_VIEWS=1 BANNED_CELLS=$(BUILD)/kit_update/dont_use.txt $(OPENROAD) flow/recover.tcl)

# Repair round on the first round's extraction, with its own route, and a threshold speed-up
# A trial target beside the post-ECO chain: its three runs were stopped in the route with 889 to
# 2,980 violations in one dense spot of u_window (runs/kit-update.rst, third to fifth forms), so
# the post-ECO database is still written from 7_kit_eco_speed.
kit_fix: kit_eco
	$(call stage,7_kit_fix_route,$(BUILD)/7_kit_eco_speed.odb $(BUILD)/reports/7_kit_eco_after.spef $(KIT_UPDATE_FILES) flow/kit_fix.tcl flow/kit_lib.tcl flow/density.tcl $(ECO_FILES),$(BUILD)/7_kit_fix_route.odb,\
	  FIX_FROM=7_kit_eco_speed FIX_SPEF=$(BUILD)/reports/7_kit_eco_after.spef FIX_TO=7_kit_fix_route \
	  KIT_UPDATE=$(BUILD)/kit_update $(OPENROAD) flow/kit_fix.tcl)
	$(call stage,7_kit_fix_speed,$(BUILD)/7_kit_fix_route.odb $(BUILD)/reports/7_kit_fix_route_after.spef $(BUILD)/kit_update/dont_use.txt flow/speed.tcl $(HOLD_FILES),$(BUILD)/7_kit_fix_speed.odb,\
	  SPEED_FROM=7_kit_fix_route SPEED_SPEF=$(BUILD)/reports/7_kit_fix_route_after.spef SPEED_TO=7_kit_fix_speed \
	  BANNED_CELLS=$(BUILD)/kit_update/dont_use.txt $(OPENROAD) flow/speed.tcl)

kit_gds: kit_eco
	$(call stage,7_gds,$(BUILD)/7_kit_eco.def flow/gds.py,$(BUILD)/7_kit_eco.gds,\
	  GDS_STAGE=7_kit_eco $(PYTHON_EXE) flow/gds.py)

# Wire estimate against extraction on the routed database
correlation: route
	CHECK_DB=$(BUILD)/5_2_detail_route.odb $(OPENROAD) flow/rc_correlation.tcl 2>&1 | tee $(BUILD)/logs/rc_correlation.log

# Fill, final checks and the final database
final: eco
	$(call stage,6_final,$(BUILD)/5_4_recover.odb flow/finish.tcl $(STAGE_FILES),$(BUILD)/6_final.odb,\
	  $(OPENROAD) flow/finish.tcl)

# GDS streamed by KLayout
gds: final
	$(call stage,6_gds,$(BUILD)/6_final.def flow/gds.py,$(BUILD)/6_final.gds,\
	  $(PYTHON_EXE) flow/gds.py)

# Hand-off views
# The views are written from the database and layout of VIEWS_START, the post-ECO stage.
VIEWS_START ?= 7_kit_eco

views: kit_gds
	$(call stage,7_views,$(BUILD)/$(VIEWS_START).odb $(BUILD)/$(VIEWS_START).gds $(BUILD)/kit_update/rcx_patterns.rules flow/views.tcl flow/corners.tcl $(STAGE_FILES),$(BUILD)/views/giske_tas_ff.lib,\
	  VIEWS_START=$(VIEWS_START) $(OPENROAD) flow/views.tcl)

# Copy the abstract and the timing models to views/, where they are committed
# The sign-off of the kit-update build compares the committed files with the ones just built.
VIEW_MODELS := giske_tas.lef giske_tas_ss.lib giske_tas_tt.lib giske_tas_ff.lib

views-commit: views
	mkdir -p views
	cp $(addprefix $(BUILD)/views/,$(VIEW_MODELS)) views/

.PHONY: views-commit

# Floorplan and scan targets on the placed design
check_floorplan: place
	CHECK_DB=$(BUILD)/3_3_detail_place.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# Scan enable timing in the shift mode on the placed design
check_placed_scan_enable: place
	CHECK_DB=$(BUILD)/3_3_detail_place.odb $(OPENROAD) scripts/scan_enable.tcl 2>&1 | tee $(BUILD)/logs/check_placed_scan_enable.log

flow-ci: check_floorplan check_placed_scan_enable

# Sign-off checks that need only the sources
signoff-sources:
	signoff run signoff/giske_tas.toml --only lock,design,bench,coverage,mutants --out build/signoff/sources

# Constraints and taps on the placed design
early: place
	signoff run signoff/giske_tas.toml --early $(BUILD)/3_3_detail_place.odb --out build/signoff/early

# Continuous integration
# The source checks and the flow run side by side, and placement is not timing-driven here.
ci:
	$(MAKE) -j2 signoff-sources flow-ci GPL_TIMING_DRIVEN=0
	$(MAKE) early GPL_TIMING_DRIVEN=0

# Full sign-off and the own checks of the original and the kit-update builds
# The own checks run even when the sign-off fails, and either failure fails the target.
include scripts/checks.mk

# SIGNOFF_FLAGS passes options such as -j or --record to the sign-off.
SIGNOFF_FLAGS ?= -j 12

signoff: gds views
	status=0; \
	signoff run signoff/giske_tas.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks FINAL_DB=$(BUILD)/6_final.odb || status=1; \
	signoff run signoff/giske_tas_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks FINAL_DB=$(BUILD)/7_kit_eco.odb FROZEN_DB=$(BUILD)/6_final.odb \
	  CHECKS="$(ECO_CHECKS)" OWN_BUILD=build/own_checks_eco || status=1; \
	exit $$status

.PHONY: signoff-sources early ci signoff

# Layout picture of the routed design
picture: final
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/6_final.def runs/routed.png

.PHONY: picture
