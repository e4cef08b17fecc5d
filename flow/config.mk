# Giske-TAS synthesis settings

# Design
export DESIGN_NAME = giske_tas
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Corner and thresholds
# RVT comes first because the first flavour gives the flops, ties and clock buffers.
# SLVT is left out here and offered only to the repair after placement.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Mapping
# An empty adder map keeps FAx1 and HAxp5 out of the netlist, so ABC builds the adders.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Hierarchy
# Units stay modules so that cells can be counted by unit. The slang front end names each
# module after its instance, so the hook marks them by pattern instead of SYNTH_KEEP_MODULES.
export SYNTH_CANONICALIZE_TCL = flow/synth_keep.tcl
