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
STAGE_FILES := flow/stage.tcl constraints/func.sdc

export BUILD NETLIST DONT_USE_CELLS
export TMPDIR := /tmp

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=8 \
	"VERILOG_FILES=$(VERILOG_FILES)" "DONT_USE_CELLS=$(DONT_USE_CELLS)"

# Run a stage when the hash of its inputs differs from its stamp
# Arguments: stage name, input files, output file, command.
define stage
	@mkdir -p $(BUILD)/logs
	@hash=$$( { cat $(2); echo "$(VERILOG_FILES) $(DONT_USE_CELLS)"; } | sha256sum | cut -d' ' -f1 ); \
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

.PHONY: synth floorplan global_place place cts_trial check_floorplan flow-ci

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

# Trial clock tree
cts_trial: place
	$(call stage,4_cts_trial,$(BUILD)/3_3_detail_place.odb flow/cts_trial.tcl $(STAGE_FILES),$(BUILD)/4_cts_trial.odb,\
	  $(OPENROAD) flow/cts_trial.tcl)

# Floorplan and scan targets on the placed design
check_floorplan: place
	CHECK_DB=$(BUILD)/3_3_detail_place.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

flow-ci: check_floorplan

# Sign-off checks that need only the sources
signoff-sources:
	signoff run signoff/giske_tas.toml --only lock,design,bench,coverage,mutants

# Constraints and taps on the placed design
early: place
	signoff run signoff/giske_tas.toml --early $(BUILD)/3_3_detail_place.odb

# Continuous integration
ci: signoff-sources flow-ci early

.PHONY: signoff-sources early ci

# Layout picture of the placed design
picture: place
	BUILD=$(BUILD) $(OPENROAD) flow/write_def.tcl
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/3_3_detail_place.def runs/placed.png

.PHONY: picture
