# Hand-off package for chip integration and the next blocks

LANE_DIR ?= build/dmt_lane
TOP_DIR ?= build/dmt_top
TECH_DIR ?= build/tech
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?=
HANDOFF_MODES ?= func shift
MARGIN_TABLE ?= flow/margins.tcl

# Package contents as package path=built file
# The kit has one extraction rule set, so the corners' SPEF files differ only in their *DATE line.
# The top's flow writes no typical one.
handoff_level = $(1)/$(1).gds=$(2)/6_final.gds $(1)/$(1).lef=$(2)/$(1).lef $(1)/$(1).v=$(2)/6_final.v \
  $(foreach corner,slow typical fast,$(1)/$(1)_$(corner).lib=$(2)/$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(1).$(mode).sdc=constraints/$(1).$(mode).sdc) \
  $(1)/$(1).final.sdc=$(2)/6_final.sdc

HANDOFF_VIEWS = $(call handoff_level,dmt_lane,$(LANE_DIR)) \
  $(foreach corner,slow typical fast,dmt_lane/dmt_lane_$(corner)_clock.txt=$(LANE_DIR)/dmt_lane_$(corner)_clock.txt) \
  $(foreach corner,slow typical fast,dmt_lane/dmt_lane_$(corner).spef=$(LANE_DIR)/6_final_$(corner).spef) \
  $(call handoff_level,dmt_top,$(TOP_DIR)) \
  $(foreach corner,slow fast,dmt_top/dmt_top_$(corner).spef=$(TOP_DIR)/6_final_$(corner).spef) \
  dmt_top/dmt_top.bumps.toml=signoff/dmt_top.bumps.toml \
  tech/tech.mk=$(TECH_DIR)/tech.mk tech/tech.tcl=$(TECH_DIR)/tech.tcl tech/rc.tcl=$(TECH_DIR)/rc.tcl \
  tech/make_tech.tcl=flow/tech/make_tech.tcl tech/$(notdir $(MARGIN_TABLE))=$(MARGIN_TABLE)

.PHONY: handoff handoff-check

# The package is written from the views and GDS of both levels as make leaves them, so it
# belongs to the commit that built them and the sign-off run named in HANDOFF_RUN.
# Files are copied, not hard-linked: the flow rewrites its outputs in place, which would change a
# linked package under its manifest, and the package may sit on another file system.
handoff: views final
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run of this build," \
	  "e.g. make handoff HANDOFF_RUN=signoff-j" >&2; exit 1; }
	@test -f "$(MARGIN_TABLE)" || { echo "handoff: the margin table $(MARGIN_TABLE) does not exist;" \
	  "derive it or set MARGIN_TABLE" >&2; exit 1; }
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  test -s "$${view#*=}" || { echo "handoff: missing $${view%%=*} (from $${view#*=})" >&2; missing=1; }; \
	done; \
	test $$missing -eq 0
	python3 scripts/handoff_manifest.py place $(HANDOFF_DIR)
	@test ! -e $(HANDOFF_DIR) -o -f $(HANDOFF_DIR)/MANIFEST || { \
	  echo "handoff: $(HANDOFF_DIR) exists and is no package, so it is left alone" >&2; exit 1; }
	rm -rf $(HANDOFF_DIR).partial
	mkdir -p $(HANDOFF_DIR).partial/dmt_lane $(HANDOFF_DIR).partial/dmt_top $(HANDOFF_DIR).partial/tech
	@for view in $(HANDOFF_VIEWS); do \
	  cp --reflink=auto --preserve=timestamps "$${view#*=}" "$(HANDOFF_DIR).partial/$${view%%=*}" || exit 1; \
	done
	python3 scripts/handoff_manifest.py write --run "$(HANDOFF_RUN)" $(HANDOFF_DIR).partial
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_DIR).partial $(HANDOFF_DIR)

handoff-check:
	python3 scripts/handoff_manifest.py check $(HANDOFF_DIR)

# Committed text views
# The small text views of each level (abstract LEF and the Liberty of each corner) are committed
# under views/, so that sign-off compares them with the ones just built ([[rebuilt]] in each
# level's configuration). They are written by flow/lane/abstract.tcl and flow/top/views.tcl and
# copied here unchanged; views/README.rst says so. Netlists, SPEF and GDS are never committed.
committed_views = $(1)/$(1).lef=$(2)/$(1).lef \
  $(foreach corner,slow typical fast,$(1)/$(1)_$(corner).lib=$(2)/$(1)_$(corner).lib)

.PHONY: commit-views-lane commit-views-top

# The lane's register insertion figures, beside its Liberty views, are committed with them.
commit-views-lane: lane-views
	@mkdir -p views/dmt_lane
	@for view in $(call committed_views,dmt_lane,$(LANE_DIR)) \
	  $(foreach corner,slow typical fast,dmt_lane/dmt_lane_$(corner)_clock.txt=$(LANE_DIR)/dmt_lane_$(corner)_clock.txt); do \
	  cp "$${view#*=}" "views/$${view%%=*}" || exit 1; echo "views/$${view%%=*} from $${view#*=}"; \
	done

commit-views-top: $(TOP_DIR)/dmt_top.lef $(foreach corner,slow typical fast,$(TOP_DIR)/dmt_top_$(corner).lib)
	@mkdir -p views/dmt_top
	@for view in $(call committed_views,dmt_top,$(TOP_DIR)); do \
	  cp "$${view#*=}" "views/$${view%%=*}" || exit 1; echo "views/$${view%%=*} from $${view#*=}"; \
	done
