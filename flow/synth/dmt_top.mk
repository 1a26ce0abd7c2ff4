# dmt_top synthesis, with the lane kept as a black box for its hardened abstract

include flow/synth/common.mk

export DESIGN_NAME = dmt_top
export VERILOG_FILES = $(call design_files,designs/dmt_top.json)
export SDC_FILE = constraints/dmt_top.func.sdc

export SYNTH_BLACKBOXES = dmt_lane
export SYNTH_CANONICALIZE_TCL = flow/synth/blackbox_lane.tcl

# The lane's memory wrappers name the kit macros, and slang checks every module it reads, even inside a black box.
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The black box has no size to weigh, so every module of the top keeps its hierarchy.
export SYNTH_MINIMUM_KEEP_SIZE =
