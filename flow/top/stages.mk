# Top stages after placement: clock trees, routing, the final database and its GDS
# Included by the project Makefile after flow/lane/stages.mk, whose set-up, TOP_ENV and pd_stage
# these rules use. Each stage is redone when its database, scripts, constraints or lane views change.

TOP_THREADS ?= 8
KLAYOUT ?= klayout
TOP_SCRIPTS := $(PD_COMMON) flow/top/clock_figures.tcl flow/top/clock_tree.tcl flow/top/converter.tcl

RCX_RULES ?= $(ASAP7_DIR)/rcx_patterns.rules
CELL_GDS ?= $(foreach vt,$(ASAP7_USE_VT),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

TOP_FILL_CELLS = $(FILL_CELLS)

TOP_STAGE_ENV = $(TOP_ENV) TOP_THREADS='$(TOP_THREADS)' CTS_ROOT_BUF='$(CTS_ROOT_BUF)' \
  CTS_BUF_LIST='$(CTS_BUF_LIST)' TOP_FILL_CELLS='$(TOP_FILL_CELLS)' RCX_RULES='$(RCX_RULES)'

# These recipes take the place of the project Makefile's placeholders of the same names.
.PHONY: top-cts top-route top-final top-views top-bumps

top-cts: $(TOP_DIR)/4_cts.odb
	@cat $(TOP_DIR)/reports/4_cts_figures.txt

top-route: $(TOP_DIR)/5_route.odb
	@cat $(TOP_DIR)/reports/5_1_grt_figures.txt $(TOP_DIR)/reports/5_route_figures.txt

top-final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds
	@cat $(TOP_DIR)/reports/6_final_figures.txt

$(TOP_DIR)/4_cts.odb: $(call stamps,flow/top/cts.tcl $(TOP_SCRIPTS) $(TOP_SDC)) $(TOP_DIR)/3_place.odb $(LANE_VIEWS)
	$(call pd_stage,flow/top/cts.tcl,$(TOP_DIR),4_cts,$(TOP_STAGE_ENV))

$(TOP_DIR)/5_1_grt.odb: $(call stamps,flow/top/grt.tcl flow/top/grt_layers.tcl $(TOP_SCRIPTS) $(TOP_SDC) \
		constraints/dmt_top.shift.sdc) $(TOP_DIR)/4_cts.odb $(LANE_VIEWS)
	$(call pd_stage,flow/top/grt.tcl,$(TOP_DIR),5_1_grt,$(TOP_STAGE_ENV))

$(TOP_DIR)/5_route.odb: $(call stamps,flow/top/route.tcl $(TOP_SCRIPTS) $(TOP_SDC)) $(TOP_DIR)/5_1_grt.odb $(LANE_VIEWS)
	$(call pd_stage,flow/top/route.tcl,$(TOP_DIR),5_2_route,$(TOP_STAGE_ENV))

# Post-route ECO
# The routed top is extracted in a session of its own, because extraction drops the router's
# patches from the database it runs on, and the ECO repairs on that SPEF (flow/top/eco.tcl). On
# pass i's top it changed neither worst figure (runs/top_eco_i.rst). It is on by default since
# trial top-route-q, whose routed adc inputs missed setup at SS by up to 38.7 ps with hold slack
# to spare at FF, which its converter step trims (trim_converter_hold). TOP_ECO=0 takes the
# routed top as it is.
# A second round (TOP_ECO=2) repairs what the first left on its own extracted wires
# (5_3_eco.spef), with a setup margin for the few nets it changes. Run top-route-u needed it: its
# first round ended at -2.4 ps on one tap bus endpoint after changing 614 nets. In run
# top-route-v the first round met setup (+10.3 ps at SS) and hold (+18.0 ps at FF) at sign-off,
# and the second round's detailed route stood at 116 violations from iteration 40 to 64 and was
# stopped as not converging, so the default is one round, the database that top-route-v signed
# off.
TOP_ECO ?= 1
TOP_ECO2_SETUP_MARGIN ?= 15
ifeq ($(TOP_ECO),0)
TOP_FINAL_SOURCE := 5_route
else
TOP_FINAL_SOURCE := $(if $(filter 1,$(TOP_ECO)),5_3_eco,5_4_eco)
$(TOP_DIR)/5_2_route.spef: $(call stamps,flow/lane/extract.tcl $(PD_COMMON)) $(TOP_DIR)/5_route.odb
	$(call pd_stage,flow/lane/extract.tcl,$(TOP_DIR),5_2_extract,$(TOP_STAGE_ENV))

$(TOP_DIR)/5_3_eco.odb: $(call stamps,flow/top/eco.tcl flow/top/grt_layers.tcl $(TOP_SCRIPTS) $(TOP_SDC)) \
		$(TOP_DIR)/5_route.odb $(TOP_DIR)/5_2_route.spef $(LANE_VIEWS)
	$(call pd_stage_again,flow/top/eco.tcl,$(TOP_DIR),5_3_eco,$(TOP_STAGE_ENV))

$(TOP_DIR)/5_4_eco.odb: $(call stamps,flow/top/eco.tcl flow/top/grt_layers.tcl $(TOP_SCRIPTS) $(TOP_SDC)) \
		$(TOP_DIR)/5_3_eco.odb $(LANE_VIEWS)
	$(call pd_stage_again,flow/top/eco.tcl,$(TOP_DIR),5_4_eco,$(TOP_STAGE_ENV) ECO_NAME=5_4_eco ECO_SOURCE=5_3_eco \
	  ECO_SPEF=5_3_eco.spef ECO_SETUP_MARGIN=$(TOP_ECO2_SETUP_MARGIN))
endif

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v &: $(call stamps,flow/top/final.tcl $(TOP_SCRIPTS) \
		$(TOP_SDC)) $(TOP_DIR)/$(TOP_FINAL_SOURCE).odb $(LANE_VIEWS)
	$(call pd_stage,flow/top/final.tcl,$(TOP_DIR),6_final,$(TOP_STAGE_ENV) TOP_FINAL_SOURCE=$(TOP_FINAL_SOURCE))

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cells' and the lane's GDS.
# Its technology file names the LEFs relative to the DEF's folder, or the vias are lost with a
# warning only, so a copy is written for that folder. The kit's register files and RAM have no
# GDS and stay empty, as in every block that holds them.

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(LANE_DIR)/6_final.gds $(LANE_DIR)/dmt_lane.lef
	@mkdir -p $(TOP_DIR)/objects $(TOP_DIR)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/objects/klayout.lyt --reference-dir $(TOP_DIR) \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE_DIR)/dmt_lane.lef
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd design_name=dmt_top -rd in_def=$(TOP_DIR)/6_final.def \
	  -rd in_files='$(CELL_GDS) $(LANE_DIR)/6_final.gds' -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP_DIR)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_gds.log; rm -f $@; exit 1; }
	! grep -E 'ERROR|[Ww]arning.*via' $(TOP_DIR)/logs/6_gds.log || { rm -f $@; exit 1; }

# Views for chip integration, one corner a session
TOP_VIEW_INPUTS = $(call stamps,flow/top/views.tcl $(PD_COMMON) $(TOP_SDC)) $(TOP_DIR)/6_final.odb

top-views: $(TOP_DIR)/dmt_top.lef $(TOP_DIR)/dmt_top_slow.lib $(TOP_DIR)/dmt_top_typical.lib \
  $(TOP_DIR)/dmt_top_fast.lib $(TOP_DIR)/6_final.sdc $(TOP_DIR)/6_final.v

$(TOP_DIR)/dmt_top.lef $(TOP_DIR)/dmt_top_slow.lib $(TOP_DIR)/6_final.sdc &: $(TOP_VIEW_INPUTS)
	$(call pd_stage,flow/top/views.tcl,$(TOP_DIR),7_views_slow,$(TOP_STAGE_ENV) VIEW_CORNER=slow)

$(TOP_DIR)/dmt_top_typical.lib: $(TOP_VIEW_INPUTS)
	$(call pd_stage,flow/top/views.tcl,$(TOP_DIR),7_views_typical,$(TOP_STAGE_ENV) VIEW_CORNER=typical)

$(TOP_DIR)/dmt_top_fast.lib: $(TOP_VIEW_INPUTS)
	$(call pd_stage,flow/top/views.tcl,$(TOP_DIR),7_views_fast,$(TOP_STAGE_ENV) VIEW_CORNER=fast)

# Bump feed points
# signoff/dmt_top.bumps.toml is a copy of this file, written again whenever the die or the grid
# changes (sign-off then finds points on no strap and stops).
BUMP_PITCH_UM ?= 25.6

top-bumps: $(TOP_DIR)/bumps.toml

$(TOP_DIR)/bumps.toml: $(call stamps,flow/top/bumps.tcl) $(TOP_DIR)/2_floorplan.odb
	BUMP_DB=$(TOP_DIR)/2_floorplan.odb BUMP_PITCH_UM=$(BUMP_PITCH_UM) \
	  $(OPENROAD) -no_init -no_splash -exit flow/top/bumps.tcl | grep -E '^(#|\[power|sources|  \[|\])' > $@
