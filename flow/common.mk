PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KIT := $(PROJECT)/build/kit

export PLATFORM = asap7
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1

# the platform assigns DONT_USE_CELLS outright and only a command-line value
# wins, which the Makefile passes. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --threads $(NUM_CORES)
export SYNTH_SCRIPT = $(PROJECT)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# corners for every later stage
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scripts/supplies.tcl
export POST_RESIZE_TCL = $(PROJECT)/flow/scripts/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/scripts/supplies.tcl
