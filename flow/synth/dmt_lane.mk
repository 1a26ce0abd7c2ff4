# dmt_lane synthesis with its ten kit macros

include flow/synth/common.mk

export DESIGN_NAME = dmt_lane
export VERILOG_FILES = $(call design_files,designs/dmt_lane.json)
export SDC_FILE = constraints/dmt_lane.func.sdc

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
