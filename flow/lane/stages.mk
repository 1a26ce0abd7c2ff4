# Physical design stages after synthesis, for the lane and the top
# Included by the project Makefile. Each stage starts from the database of the stage before and
# is redone only when that database, its scripts or its constraints change.

# Technology set-up
# The generated set-up may define any of these. What it leaves out comes from the kit.
-include build/tech/tech.mk

ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_USE_VT ?= LVT RVT SLVT
MACRO_NAMES ?= fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64

TECH_LEF ?= $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS ?= $(foreach vt,$(ASAP7_USE_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
MACRO_LEFS ?= $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(macro).lef)
MACRO_LIBS ?= $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
SLOW_LIB_FILES ?= $(foreach vt,$(ASAP7_USE_VT),$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2[12]*.lib*))
FAST_LIB_FILES ?= $(foreach vt,$(ASAP7_USE_VT),$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2[12]*.lib*))
PLACE_SITE ?= asap7sc7p5t
MAKE_TRACKS ?= $(ASAP7_DIR)/openRoad/make_tracks.tcl
SET_RC_TCL ?= $(ASAP7_DIR)/setRC.tcl
TAP_CELL_NAME ?= TAPCELL_ASAP7_75t_L
TAP_DISTANCE_UM ?= 25
TIELO_CELL_AND_PORT ?= TIELOx1_ASAP7_75t_L L
TIEHI_CELL_AND_PORT ?= TIEHIx1_ASAP7_75t_L H
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

OPENROAD ?= openroad
LANE_DIR ?= build/dmt_lane
TOP_DIR ?= build/dmt_top
LANE_NETLIST ?= $(LANE_DIR)/synth/1_2_yosys.v
TOP_NETLIST ?= $(TOP_DIR)/synth/1_2_yosys.v
LANE_SDC ?= constraints/dmt_lane.func.sdc
LANE_SPEF = $(foreach corner,slow typical fast,$(LANE_DIR)/6_final_$(corner).spef)
LANE_FINAL = $(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.sdc $(LANE_SPEF)
TOP_SDC ?= constraints/dmt_top.func.sdc

PD_COMMON := flow/lane/common.tcl flow/lane/scan.tcl flow/lane/taps.tcl flow/margins.tcl $(SET_RC_TCL)
RCX_RULES ?= $(ASAP7_DIR)/rcx_patterns.rules
FILL_CELLS ?= FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
CTS_ROOT_BUF ?= BUFx12_ASAP7_75t_L
CTS_BUF_LIST ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
HOLD_BUF_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
LANE_CTS_ENV = CTS_ROOT_BUF='$(CTS_ROOT_BUF)' CTS_BUF_LIST='$(CTS_BUF_LIST)' HOLD_BUF_CELLS='$(HOLD_BUF_CELLS)'

# Every stage runs one openroad session on 8 threads with the set-up in its environment.
# $(1) stage script, $(2) results folder, $(3) log name, $(4) further variables
# A Tcl error in the script reaches only the session's standard output, not its -log file, so the
# output is kept beside the log and its end is shown when the stage fails.
define pd_stage
	@mkdir -p $(2)/logs $(2)/reports
	env TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' PLACE_SITE='$(PLACE_SITE)' \
	  MAKE_TRACKS='$(MAKE_TRACKS)' SET_RC_TCL='$(SET_RC_TCL)' \
	  TAP_CELL_NAME='$(TAP_CELL_NAME)' TAP_DISTANCE_UM='$(TAP_DISTANCE_UM)' \
	  TIELO_CELL_AND_PORT='$(TIELO_CELL_AND_PORT)' TIEHI_CELL_AND_PORT='$(TIEHI_CELL_AND_PORT)' \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' RESULTS='$(2)' $(4) \
	  $(OPENROAD) -no_init -exit -threads 8 -log $(2)/logs/$(3).log $(1) > $(2)/logs/$(3).out 2>&1 \
	  || { grep -v -e '^\[WARNING' -e '^\[INFO' $(2)/logs/$(3).out | tail -20; exit 1; }
endef

# An ECO round of either level that stops on a pin without an access point lists the pin's net and
# says that the stage runs again (flow/lane/eco.tcl, flow/top/eco.tcl); it then runs in a new
# session, up to four times, with the log of each stopped session kept beside the stage's own.
define pd_stage_again
	@mkdir -p $(2)/logs $(2)/reports
	rm -f $(2)/reports/$(3)_no_access.txt $(2)/logs/$(3)_stopped_*.log
	for attempt in 1 2 3 4; do \
	  env TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' PLACE_SITE='$(PLACE_SITE)' \
	    MAKE_TRACKS='$(MAKE_TRACKS)' SET_RC_TCL='$(SET_RC_TCL)' \
	    TAP_CELL_NAME='$(TAP_CELL_NAME)' TAP_DISTANCE_UM='$(TAP_DISTANCE_UM)' \
	    TIELO_CELL_AND_PORT='$(TIELO_CELL_AND_PORT)' TIEHI_CELL_AND_PORT='$(TIEHI_CELL_AND_PORT)' \
	    DONT_USE_CELLS='$(DONT_USE_CELLS)' RESULTS='$(2)' $(4) \
	    $(OPENROAD) -no_init -exit -threads 8 -log $(2)/logs/$(3).log $(1) > $(2)/logs/$(3).out 2>&1 && exit 0; \
	  grep -q 'the stage runs again' $(2)/logs/$(3).out \
	    || { grep -v -e '^\[WARNING' -e '^\[INFO' $(2)/logs/$(3).out | tail -20; exit 1; }; \
	  cp $(2)/logs/$(3).log $(2)/logs/$(3)_stopped_$$attempt.log; \
	done; \
	echo "$(3): stopped on pins without access four times"; exit 1
endef

LANE_ENV = NETLIST='$(LANE_NETLIST)' SDC_FILE='$(LANE_SDC)' ADDITIONAL_LEFS='$(MACRO_LEFS)' \
  SLOW_LIB_FILES='$(SLOW_LIB_FILES) $(MACRO_LIBS)' FAST_LIB_FILES='$(FAST_LIB_FILES) $(MACRO_LIBS)' \
  TYPICAL_LIB_FILES='$(TYPICAL_LIB_FILES) $(MACRO_LIBS)'

TOP_ENV = NETLIST='$(TOP_NETLIST)' SDC_FILE='$(TOP_SDC)' \
  ADDITIONAL_LEFS='$(MACRO_LEFS) $(LANE_DIR)/dmt_lane.lef' \
  SLOW_LIB_FILES='$(SLOW_LIB_FILES) $(MACRO_LIBS) $(LANE_DIR)/dmt_lane_slow.lib' \
  FAST_LIB_FILES='$(FAST_LIB_FILES) $(MACRO_LIBS) $(LANE_DIR)/dmt_lane_fast.lib' \
  TYPICAL_LIB_FILES='$(TYPICAL_LIB_FILES) $(MACRO_LIBS) $(LANE_DIR)/dmt_lane_typical.lib'

.PHONY: floorplan place lane-floorplan lane-place lane-cts lane-route lane-final lane-views lane-abstract \
  top-floorplan top-place check-floorplan check-floorplan-top layout-images

floorplan: lane-floorplan top-floorplan
place: lane-place top-place

# Lane
lane-floorplan: $(LANE_DIR)/2_floorplan.odb
lane-place: $(LANE_DIR)/3_place.odb
lane-cts: $(LANE_DIR)/4_cts.odb
lane-route: $(LANE_DIR)/6_final.odb
lane-final: $(LANE_FINAL) $(LANE_DIR)/6_final.gds
lane-abstract: $(LANE_DIR)/dmt_lane.lef $(LANE_DIR)/dmt_lane_slow.lib $(LANE_DIR)/dmt_lane_typical.lib \
  $(LANE_DIR)/dmt_lane_fast.lib
lane-views: lane-abstract $(LANE_FINAL)

$(LANE_DIR)/2_1_floorplan.odb: $(call stamps,flow/lane/floorplan.tcl $(PD_COMMON) $(LANE_SDC)) $(LANE_NETLIST)
	$(call pd_stage,flow/lane/floorplan.tcl,$(LANE_DIR),2_1_floorplan,$(LANE_ENV))

$(LANE_DIR)/2_2_macros.odb: $(call stamps,flow/lane/macros.tcl $(PD_COMMON) $(LANE_SDC)) $(LANE_DIR)/2_1_floorplan.odb
	$(call pd_stage,flow/lane/macros.tcl,$(LANE_DIR),2_2_macros,$(LANE_ENV))

$(LANE_DIR)/2_floorplan.odb: $(call stamps,flow/lane/pdn.tcl $(PD_COMMON) $(LANE_SDC)) $(LANE_DIR)/2_2_macros.odb
	$(call pd_stage,flow/lane/pdn.tcl,$(LANE_DIR),2_3_pdn,$(LANE_ENV))

$(LANE_DIR)/3_place.odb: $(call stamps,flow/lane/place.tcl $(PD_COMMON) $(LANE_SDC)) $(LANE_DIR)/2_floorplan.odb
	$(call pd_stage,flow/lane/place.tcl,$(LANE_DIR),3_place,$(LANE_ENV))

# Clock tree, global route, detailed route and fill
$(LANE_DIR)/4_cts.odb: $(call stamps,flow/lane/cts.tcl flow/lane/hold.tcl flow/lane/port_skew.tcl $(PD_COMMON) $(LANE_SDC)) \
  $(LANE_DIR)/3_place.odb
	$(call pd_stage,flow/lane/cts.tcl,$(LANE_DIR),4_cts,$(LANE_ENV) $(LANE_CTS_ENV))

$(LANE_DIR)/5_1_1_grt.odb: $(call stamps,flow/lane/grt.tcl flow/lane/grt_layers.tcl flow/lane/hold.tcl $(PD_COMMON) \
  $(LANE_SDC)) $(LANE_DIR)/4_cts.odb
	$(call pd_stage,flow/lane/grt.tcl,$(LANE_DIR),5_1_grt,$(LANE_ENV) HOLD_BUF_CELLS='$(HOLD_BUF_CELLS)')

# The last repairs on the final guides, in a session of their own (see flow/lane/grt_final.tcl)
$(LANE_DIR)/5_1_grt.odb: $(call stamps,flow/lane/grt_final.tcl flow/lane/grt_layers.tcl $(PD_COMMON) $(LANE_SDC)) \
  $(LANE_DIR)/5_1_1_grt.odb
	$(call pd_stage,flow/lane/grt_final.tcl,$(LANE_DIR),5_1_grt_final,$(LANE_ENV))

$(LANE_DIR)/5_2_route.odb: $(call stamps,flow/lane/route.tcl $(PD_COMMON) $(LANE_SDC)) $(LANE_DIR)/5_1_grt.odb
	$(call pd_stage,flow/lane/route.tcl,$(LANE_DIR),5_2_route,$(LANE_ENV))

# Post-route ECO
# The routed lane is extracted, and the ECO repairs slew, setup and hold on those parasitics at
# every corner, routes the changes and fills. It runs in two rounds and takes the place of the
# plain fill as the source of 6_final.
# The first round reroutes every signal net from the guides: with the unchanged wires kept, four
# runs on the lanes of passes e and g stopped on a scan flop's SE pin without an access point
# (DRT-1231), and rerouting the marked nets around the kept wires of pass g left 11, then 64
# markers (runs/lane_route_h.rst). On pass k's lane, whose read registers stand at the pin faces,
# the full reroute ended at 0 markers (runs/lane_route_l.rst), but every net's route changed and
# setup came out at -11.1 ps extracted where the repair had it at +19.9 ps.
# The second round repairs what the first left on its extracted lane and reroutes only the nets
# whose pins changed or moved (ECO_REROUTE2=changed), so that the rest of the lane keeps the
# wires that the first round's figures were measured on. LANE_ECO=0 gives the routed lane with
# fill only, and LANE_ECO=1 the first round alone.
LANE_ECO ?= 2
ECO_REROUTE ?= all
ECO_REROUTE2 ?= changed
# The second round splits the wires of nets that its extraction finds over the slew limit at this
# length (flow/lane/eco.tcl, "Slew"),
ECO_SLEW_WIRE_UM ?= 40
# and gives a net still over after that a buffer of this cell beside its driver.
ECO_SLEW_DRIVER_BUFFER ?= BUFx4_ASAP7_75t_R
ECO_INPUTS = $(call stamps,flow/lane/eco.tcl flow/lane/slew.tcl flow/lane/port_skew.tcl flow/lane/hold.tcl \
  flow/lane/grt_layers.tcl $(PD_COMMON) $(LANE_SDC))
ECO_ENV = $(LANE_ENV) FILL_CELLS='$(FILL_CELLS)' HOLD_BUF_CELLS='$(HOLD_BUF_CELLS)'
ifeq ($(LANE_ECO),0)
$(LANE_DIR)/6_final.odb: $(call stamps,flow/lane/fill.tcl $(PD_COMMON)) $(LANE_DIR)/5_2_route.odb
	$(call pd_stage,flow/lane/fill.tcl,$(LANE_DIR),5_3_fill,$(LANE_ENV) FILL_CELLS='$(FILL_CELLS)')
else
$(LANE_DIR)/5_2_route.spef: $(call stamps,flow/lane/extract.tcl $(PD_COMMON)) $(LANE_DIR)/5_2_route.odb
	$(call pd_stage,flow/lane/extract.tcl,$(LANE_DIR),5_2_extract,$(LANE_ENV) RCX_RULES='$(RCX_RULES)' \
	  EXTRACT_STAGE=5_2_route)

ifeq ($(LANE_ECO),1)
$(LANE_DIR)/6_final.odb: $(ECO_INPUTS) $(LANE_DIR)/5_2_route.odb $(LANE_DIR)/5_2_route.spef
	$(call pd_stage_again,flow/lane/eco.tcl,$(LANE_DIR),5_3_eco,$(ECO_ENV) ECO_SOURCE=5_2_route \
	  ECO_REROUTE=$(ECO_REROUTE) ECO_NAME=5_3_eco ECO_TARGET=6_final)
else
$(LANE_DIR)/5_3_eco.odb: $(ECO_INPUTS) $(LANE_DIR)/5_2_route.odb $(LANE_DIR)/5_2_route.spef
	$(call pd_stage_again,flow/lane/eco.tcl,$(LANE_DIR),5_3_eco,$(ECO_ENV) ECO_SOURCE=5_2_route \
	  ECO_REROUTE=$(ECO_REROUTE) ECO_NAME=5_3_eco ECO_TARGET=5_3_eco)

$(LANE_DIR)/5_3_eco.spef: $(call stamps,flow/lane/extract.tcl $(PD_COMMON)) $(LANE_DIR)/5_3_eco.odb
	$(call pd_stage,flow/lane/extract.tcl,$(LANE_DIR),5_3_extract,$(LANE_ENV) RCX_RULES='$(RCX_RULES)' \
	  EXTRACT_STAGE=5_3_eco)

$(LANE_DIR)/5_4_eco.odb: $(ECO_INPUTS) $(LANE_DIR)/5_3_eco.odb $(LANE_DIR)/5_3_eco.spef
	$(call pd_stage_again,flow/lane/eco.tcl,$(LANE_DIR),5_4_eco,$(ECO_ENV) ECO_SOURCE=5_3_eco \
	  ECO_REROUTE=$(ECO_REROUTE2) ECO_NAME=5_4_eco ECO_TARGET=5_4_eco ECO_SLEW_WIRE_UM=$(ECO_SLEW_WIRE_UM) \
	  ECO_SLEW_DRIVER_BUFFER=$(ECO_SLEW_DRIVER_BUFFER))

$(LANE_DIR)/5_4_eco.spef: $(call stamps,flow/lane/extract.tcl $(PD_COMMON)) $(LANE_DIR)/5_4_eco.odb
	$(call pd_stage,flow/lane/extract.tcl,$(LANE_DIR),5_4_extract,$(LANE_ENV) RCX_RULES='$(RCX_RULES)' \
	  EXTRACT_STAGE=5_4_eco)

# Register clock pins that the rounds leave over the clock slew limit get a buffer of their own.
$(LANE_DIR)/5_5_clock_sinks.odb: $(call stamps,flow/lane/clock_sinks.tcl flow/lane/grt_layers.tcl $(PD_COMMON) $(LANE_SDC)) \
  $(LANE_DIR)/5_4_eco.odb $(LANE_DIR)/5_4_eco.spef
	$(call pd_stage,flow/lane/clock_sinks.tcl,$(LANE_DIR),6_clock_sinks,$(ECO_ENV) CTS_BUF_LIST='$(CTS_BUF_LIST)')

$(LANE_DIR)/5_5_clock_sinks.spef: $(call stamps,flow/lane/extract.tcl $(PD_COMMON)) $(LANE_DIR)/5_5_clock_sinks.odb
	$(call pd_stage,flow/lane/extract.tcl,$(LANE_DIR),5_5_extract,$(LANE_ENV) RCX_RULES='$(RCX_RULES)' \
	  EXTRACT_STAGE=5_5_clock_sinks)

# Signal pins that extraction reads over SLEW_SPLIT_PS at any corner, where the wire and not the
# driver sets the slew, get repeaters of SLEW_SPLIT_BUFFER at most SLEW_SPLIT_WIRE_UM apart, and
# only the changed nets are routed again (flow/lane/slew_split.tcl); a threshold swap can't mend
# such a pin.
SLEW_SPLIT_PS ?= 288
SLEW_SPLIT_WIRE_UM ?= 60
SLEW_SPLIT_BUFFER ?= BUFx6f_ASAP7_75t_R
$(LANE_DIR)/5_6_slew.odb: $(call stamps,flow/lane/slew_split.tcl flow/lane/slew.tcl flow/lane/grt_layers.tcl \
  $(PD_COMMON) $(LANE_SDC)) $(LANE_DIR)/5_5_clock_sinks.odb $(LANE_DIR)/5_5_clock_sinks.spef
	$(call pd_stage,flow/lane/slew_split.tcl,$(LANE_DIR),6_slew_split,$(ECO_ENV) SLEW_SPLIT_SOURCE=5_5_clock_sinks \
	  SLEW_SPLIT_TARGET=5_6_slew SLEW_SPLIT_PS=$(SLEW_SPLIT_PS) SLEW_SPLIT_WIRE_UM=$(SLEW_SPLIT_WIRE_UM) \
	  SLEW_SPLIT_BUFFER=$(SLEW_SPLIT_BUFFER))

$(LANE_DIR)/5_6_slew.spef: $(call stamps,flow/lane/extract.tcl $(PD_COMMON)) $(LANE_DIR)/5_6_slew.odb
	$(call pd_stage,flow/lane/extract.tcl,$(LANE_DIR),5_6_extract,$(LANE_ENV) RCX_RULES='$(RCX_RULES)' \
	  EXTRACT_STAGE=5_6_slew)

# The last setup, hold and slew repairs swap cells to their twins of another threshold voltage on
# the extracted lane, which moves no cell and no wire (flow/lane/vt_swap.tcl). The margins are in
# ps, and the slew limit is the one that the stage repairs to, under sign-off's 320 ps.
VT_SWAP_SETUP_PS ?= 10
VT_SWAP_HOLD_PS ?= 5
VT_SWAP_SLEW_PS ?= 288
$(LANE_DIR)/6_final.odb: $(call stamps,flow/lane/vt_swap.tcl flow/lane/slew.tcl $(PD_COMMON) $(LANE_SDC)) \
  $(LANE_DIR)/5_6_slew.odb $(LANE_DIR)/5_6_slew.spef
	$(call pd_stage,flow/lane/vt_swap.tcl,$(LANE_DIR),6_vt_swap,$(LANE_ENV) VT_SWAP_SOURCE=5_6_slew \
	  VT_SWAP_TARGET=6_final VT_SWAP_SETUP_PS=$(VT_SWAP_SETUP_PS) VT_SWAP_HOLD_PS=$(VT_SWAP_HOLD_PS) \
	  VT_SWAP_SLEW_PS=$(VT_SWAP_SLEW_PS))
endif
endif

# Extraction, netlist, DEF and SDC of the routed lane
$(LANE_FINAL) &: $(call stamps,flow/lane/final.tcl $(PD_COMMON) $(LANE_SDC)) $(LANE_DIR)/6_final.odb
	$(call pd_stage,flow/lane/final.tcl,$(LANE_DIR),6_final,$(LANE_ENV) RCX_RULES='$(RCX_RULES)')

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cells' GDS. Its .lyt names
# the LEFs relative to the DEF's folder, so it is generated beside the DEF. With wrong LEF paths
# the vias and cells are lost with warnings only, so the log is searched for those warnings.
# The kit's register files and RAM have no GDS and stay empty cells.
KLAYOUT_TECH ?= $(ASAP7_DIR)/KLayout/asap7.lyt
CELL_GDS ?= $(foreach vt,$(ASAP7_USE_VT),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(LANE_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(LANE_DIR)
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=dmt_lane \
	  -rd in_def=$< -rd in_files='$(CELL_GDS)' -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(LANE_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(LANE_DIR)/logs/6_gds.log; exit 1; }
	! grep -E 'ERROR|Cannot determine routing layers for via|Macro not found in LEF' $(LANE_DIR)/logs/6_gds.log

# Views for the top
# Each corner is written in a session of its own. ABSTRACT_STAGE picks the database: the routed
# lane by default, or 3_place for an early start of the top, whose views leave out the tree.
ABSTRACT_STAGE ?= 6_final
abstract_inputs = $(call stamps,flow/lane/abstract.tcl $(PD_COMMON) $(LANE_SDC)) $(LANE_DIR)/abstract_stage.txt \
  $(LANE_DIR)/$(ABSTRACT_STAGE).odb $(if $(filter 6_final,$(ABSTRACT_STAGE)),$(LANE_DIR)/6_final_$(1).spef)

# The stage file is rewritten only when ABSTRACT_STAGE changes, so a change of source redoes the
# views. The comparison is made here, not in a FORCE recipe, which make -n would count as a change.
abstract_stage_change := $(shell [ "$$(cat $(LANE_DIR)/abstract_stage.txt 2> /dev/null)" = $(ABSTRACT_STAGE) ] || echo FORCE)

$(LANE_DIR)/abstract_stage.txt: $(abstract_stage_change)
	@mkdir -p $(@D)
	echo $(ABSTRACT_STAGE) > $@

# Each session writes its corner's Liberty view and register insertion figures; the slow one writes
# the LEF too.
$(LANE_DIR)/dmt_lane.lef $(LANE_DIR)/dmt_lane_slow.lib $(LANE_DIR)/dmt_lane_slow_clock.txt &: $(call abstract_inputs,slow)
	$(call pd_stage,flow/lane/abstract.tcl,$(LANE_DIR),7_views_slow,$(LANE_ENV) ABSTRACT_CORNER=slow ABSTRACT_STAGE=$(ABSTRACT_STAGE))

$(LANE_DIR)/dmt_lane_typical.lib $(LANE_DIR)/dmt_lane_typical_clock.txt &: $(call abstract_inputs,typical)
	$(call pd_stage,flow/lane/abstract.tcl,$(LANE_DIR),7_views_typical,$(LANE_ENV) ABSTRACT_CORNER=typical ABSTRACT_STAGE=$(ABSTRACT_STAGE))

$(LANE_DIR)/dmt_lane_fast.lib $(LANE_DIR)/dmt_lane_fast_clock.txt &: $(call abstract_inputs,fast)
	$(call pd_stage,flow/lane/abstract.tcl,$(LANE_DIR),7_views_fast,$(LANE_ENV) ABSTRACT_CORNER=fast ABSTRACT_STAGE=$(ABSTRACT_STAGE))

.PHONY: FORCE
FORCE:

# Top
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb

LANE_VIEWS := $(LANE_DIR)/dmt_lane.lef $(LANE_DIR)/dmt_lane_slow.lib $(LANE_DIR)/dmt_lane_fast.lib \
  $(LANE_DIR)/dmt_lane_typical.lib $(foreach corner,slow typical fast,$(LANE_DIR)/dmt_lane_$(corner)_clock.txt)

$(TOP_DIR)/2_1_floorplan.odb: $(call stamps,flow/top/floorplan.tcl $(PD_COMMON) $(TOP_SDC)) $(TOP_NETLIST) $(LANE_VIEWS)
	$(call pd_stage,flow/top/floorplan.tcl,$(TOP_DIR),2_1_floorplan,$(TOP_ENV))

$(TOP_DIR)/2_floorplan.odb: $(call stamps,flow/top/pdn.tcl $(PD_COMMON) $(TOP_SDC)) $(TOP_DIR)/2_1_floorplan.odb
	$(call pd_stage,flow/top/pdn.tcl,$(TOP_DIR),2_2_pdn,$(TOP_ENV))

$(TOP_DIR)/3_place.odb: $(call stamps,flow/top/place.tcl flow/top/converter.tcl $(PD_COMMON) $(TOP_SDC)) $(TOP_DIR)/2_floorplan.odb
	$(call pd_stage,flow/top/place.tcl,$(TOP_DIR),3_place,$(TOP_ENV))

# Floorplan and scan targets
# check-floorplan holds the placed lane to them and proves on the faulty case that the check
# fails. check-floorplan-top does the same for the placed top.
CHECK_FLOORPLAN = $(OPENROAD) -no_init -exit -threads 8 flow/check_floorplan.tcl
FAULT_CASE := tests/cases/lane_floorplan_faults

check-floorplan: $(LANE_DIR)/3_place.odb $(FAULT_CASE)/make_case.tcl
	status=0; CHECK_LEVEL=lane CHECK_DB=$(LANE_DIR)/3_place.odb $(CHECK_FLOORPLAN) \
	  > $(LANE_DIR)/reports/check_floorplan.rpt || status=$$?; \
	  grep -E '^FAIL|passed' $(LANE_DIR)/reports/check_floorplan.rpt; test $$status -eq 0
	CASE_SOURCE=$(LANE_DIR)/3_place.odb CASE_OUTPUT=$(LANE_DIR)/floorplan_faults.odb \
	  $(OPENROAD) -no_init -exit $(FAULT_CASE)/make_case.tcl > $(LANE_DIR)/logs/floorplan_faults.log
	! CHECK_LEVEL=lane CHECK_DB=$(LANE_DIR)/floorplan_faults.odb $(CHECK_FLOORPLAN) \
	  > $(LANE_DIR)/reports/check_floorplan_faults.rpt
	grep -q '^FAIL macro_pins_west' $(LANE_DIR)/reports/check_floorplan_faults.rpt
	grep -q '^FAIL pins_on_spine_edge' $(LANE_DIR)/reports/check_floorplan_faults.rpt
	grep -q '^FAIL chain_connects' $(LANE_DIR)/reports/check_floorplan_faults.rpt
	@echo "the faulty lane fails as it must: $$(grep -c '^FAIL' $(LANE_DIR)/reports/check_floorplan_faults.rpt) items"

check-floorplan-top: $(TOP_DIR)/3_place.odb
	status=0; CHECK_LEVEL=top CHECK_DB=$(TOP_DIR)/3_place.odb $(CHECK_FLOORPLAN) \
	  > $(TOP_DIR)/reports/check_floorplan.rpt || status=$$?; \
	  grep -E '^FAIL|passed' $(TOP_DIR)/reports/check_floorplan.rpt; test $$status -eq 0

# Pictures of the placed levels
layout-images: $(LANE_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(LANE_DIR)/3_place.odb IMAGE_PNG=runs/dmt_lane_place.png $(OPENROAD) -no_init -exit flow/lane/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(TOP_DIR)/3_place.odb IMAGE_PNG=runs/dmt_top_place.png $(OPENROAD) -no_init -exit flow/lane/image.tcl
