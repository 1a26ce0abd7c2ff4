# Masherbrum-DMT build: technology set-up, synthesis, layout and sign-off of dmt_lane and dmt_top

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
SIGNOFF ?= signoff run -j $(NUM_CORES)
export FLOW_HOME

# ABC can hang with a long TMPDIR when no terminal is set, as in CI.
export TMPDIR := /tmp

.PHONY: all tech synth synth-lane synth-top cells cts route final views early-lane early-top signoff signoff-lane own-checks \
  clean handoff handoff-check

# content stamps
# Rules name the repository files they read through $(call stamps,FILES), which gives a stamp
# $(STAMP_DIR)/FILE.sha256 for each. The stamps are compared while the Makefile is read, and one is
# written only when the sha256 of its file changes, so a new checkout, which changes dates only,
# redoes nothing. On the first run in a build folder the new stamps are dated 1970, so that they do
# not outdate the products already there. make -n writes no stamp: it takes a changed or new file
# by its own date and leaves out the stamps of a first run. Recipes therefore name their scripts.
# Deleting a stamp after the first run redoes the stages that read its file.
STAMP_DIR ?= build/stamps
first_run := $(if $(wildcard $(STAMP_DIR)),,1)
make_flags := $(firstword -$(MAKEFLAGS))
dry_run := $(findstring n,$(make_flags))$(findstring q,$(make_flags))

stamp_script = sha256sum $(1) | while read -r sum file; do \
    stamp=$(STAMP_DIR)/$$file.sha256; \
    old=; [ ! -f $$stamp ] || read -r old < $$stamp; \
    if [ "$$old" = "$$sum  $$file" ]; then echo $$stamp; \
    elif [ -n "$(dry_run)" ]; then [ -z "$$old" ] && [ -n "$(first_run)" ] || echo $$file; \
    else mkdir -p $${stamp%/*} && echo "$$sum  $$file" > $$stamp.$$$$ && \
      { [ -n "$$old" ] || [ -z "$(first_run)" ] || touch -d @0 $$stamp.$$$$; } && \
      mv -f $$stamp.$$$$ $$stamp && echo $$stamp || exit 1; \
    fi; \
  done

# A file that does not exist is passed on as it is, for make to report.
stamps = $(filter-out $(wildcard $(1)),$(1)) $(if $(wildcard $(1)),$(shell $(call stamp_script,$(wildcard $(1)))) \
  $(if $(filter 0,$(.SHELLSTATUS)),,$(error content stamps failed for $(1))))

# The default goal stops at placement until the clock tree, routing and view stages exist.
all: place check-floorplan check-floorplan-top

# technology set-up

tech: build/tech/tech.mk

build/tech/tech.mk build/tech/tech.tcl build/tech/rc.tcl &: $(call stamps,flow/tech/make_tech.tcl)
	tclsh flow/tech/make_tech.tcl build/tech

-include build/tech/tech.mk

# synthesis in OpenROAD-flow-scripts

design_files = $(foreach pattern,$(shell /usr/bin/python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]) if sys.argv[1:] else "")' $(1)),$(sort $(wildcard $(pattern))))
lane_rtl := $(call design_files,designs/dmt_lane.json)
top_rtl := $(call design_files,designs/dmt_top.json)

# Synthesis reads only the top and file list of designs/NAME.json, so it takes those by their
# content from a copy under build/, and a change to the bench's runs redoes no layout.
synth_list = $(shell mkdir -p build/design_lists && /usr/bin/python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["top"]); print("\n".join(d["files"]))' designs/$(1).json > build/design_lists/$(1).txt.new && { cmp -s build/design_lists/$(1).txt.new build/design_lists/$(1).txt && rm build/design_lists/$(1).txt.new || mv build/design_lists/$(1).txt.new build/design_lists/$(1).txt; } && echo build/design_lists/$(1).txt)
lane_list := $(call synth_list,dmt_lane)
top_list := $(call synth_list,dmt_top)

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes on the command line.
orfs_synth = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/synth/$(1).mk \
	WORK_HOME=build/$(1)/orfs RESULTS_DIR=build/$(1)/synth LOG_DIR=build/$(1)/synth/logs \
	REPORTS_DIR=build/$(1)/synth/reports OBJECTS_DIR=build/$(1)/synth/objects NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" build/$(1)/synth/1_2_yosys.v

synth: synth-lane synth-top

synth-lane: build/dmt_lane/synth/1_2_yosys.v

synth-top: build/dmt_top/synth/1_2_yosys.v

# Synthesis takes the generated set-up by its content too, so that the set-up written again with the
# same content redoes nothing.
build/dmt_lane/synth/1_2_yosys.v: $(call stamps,build/tech/tech.mk flow/synth/common.mk flow/synth/synth.tcl \
		flow/synth/dmt_lane.mk $(lane_list) constraints/dmt_lane.func.sdc $(lane_rtl))
	rm -rf build/dmt_lane/synth
	mkdir -p build/dmt_lane
	@echo "synthesis of dmt_lane in OpenROAD-flow-scripts, log in build/dmt_lane/synth/logs"
	@$(call orfs_synth,dmt_lane) > build/dmt_lane/synth.log || { tail -30 build/dmt_lane/synth.log; exit 1; }
	tclsh flow/synth/count_cells.tcl $@ dmt_lane | tee build/dmt_lane/synth/cells.txt

build/dmt_top/synth/1_2_yosys.v: $(call stamps,build/tech/tech.mk flow/synth/common.mk flow/synth/synth.tcl \
		flow/synth/dmt_top.mk flow/synth/blackbox_lane.tcl $(top_list) constraints/dmt_top.func.sdc $(top_rtl))
	rm -rf build/dmt_top/synth
	mkdir -p build/dmt_top
	@echo "synthesis of dmt_top in OpenROAD-flow-scripts, log in build/dmt_top/synth/logs"
	@$(call orfs_synth,dmt_top) > build/dmt_top/synth.log || { tail -30 build/dmt_top/synth.log; exit 1; }
	tclsh flow/synth/count_cells.tcl $@ dmt_top | tee build/dmt_top/synth/cells.txt

cells: synth
	@cat build/dmt_lane/synth/cells.txt build/dmt_top/synth/cells.txt

# layout stages
# The lane's rules and the floorplan and placement of the top are in flow/lane/stages.mk, the top's
# later stages and views in flow/top/stages.mk.

cts: lane-cts top-cts
route: lane-route top-route
final: lane-final top-final
views: lane-views top-views

include flow/lane/stages.mk
include flow/top/stages.mk
include flow/handoff.mk

# sign-off
# Early runs judge each level's constraints, on the placed lane and on the top's synthesized netlist.

early-lane: build/dmt_lane/3_place.odb
	$(SIGNOFF) signoff/dmt_lane.toml --early build/dmt_lane/3_place.odb

early-top: build/dmt_top/synth/1_2_yosys.v lane-abstract
	$(SIGNOFF) signoff/dmt_top.toml --early build/dmt_top/synth/1_2_yosys.v

# The project's own checks on the results of sign-off, as one shell command whose status is 1 if
# any of them failed.
OWN_CHECKS = status=0; \
	LANE_SIGNOFF=build/signoff/dmt_lane TOP_SIGNOFF=build/signoff/dmt_top scripts/run_own_checks.sh lane || status=1; \
	LANE_SIGNOFF=build/signoff/dmt_lane TOP_SIGNOFF=build/signoff/dmt_top scripts/run_own_checks.sh top || status=1; \
	scripts/run_own_checks.sh selftest || status=1; \
	tests/scan_shift/run.sh --simulator verilator --top dmt_lane $(LANE_DIR)/6_final.v || status=1; \
	tests/scan_shift/run.sh --simulator verilator --top dmt_top $(TOP_DIR)/6_final.odb $(LANE_DIR)/6_final.v || status=1; \
	tests/four_state/netlist.sh --top dmt_lane $(LANE_DIR)/6_final.v || status=1; \
	tests/four_state/netlist.sh --top dmt_top $(TOP_DIR)/6_final.odb $(LANE_DIR)/6_final.v || status=1; \
	tests/equivalent_mutants/run.sh || status=1

# Sign-off of both levels, then the own checks on the same results. Every step runs, and the
# target fails if any of them failed. It needs the GDS of both levels (final) besides the views:
# its first whole run (runs/make_signoff_h.rst) had only views and found no GDS for drc and lvs.
# The lane's sign-off starts once the lane's views and GDS exist, so that under make -j2 it runs
# beside the top's layout, which needs only the lane's views; it takes SIGNOFF_LANE_JOBS jobs, so
# that with the top's stage (NUM_CORES threads) the machine is not oversubscribed. Its verdict goes
# to a file that the signoff recipe reads, and the top's sign-off, whose levels check reads the
# lane's report, starts after it. signoff-lane is phony: every make signoff runs it again.
# The recipes name no $(MAKE), so that make -n prints them instead of running them.
SIGNOFF_LANE_JOBS ?= 6
LANE_SIGNOFF_STATUS = build/signoff/dmt_lane.status

signoff-lane: lane-views lane-final
	status=0; \
	rm -f $(LANE_SIGNOFF_STATUS); \
	signoff run -j $(SIGNOFF_LANE_JOBS) signoff/dmt_lane.toml || status=1; \
	mkdir -p $(dir $(LANE_SIGNOFF_STATUS)) && echo $$status > $(LANE_SIGNOFF_STATUS); \
	exit 0

signoff: signoff-lane views final
	status=$$(cat $(LANE_SIGNOFF_STATUS)); \
	$(SIGNOFF) signoff/dmt_top.toml || status=1; \
	( $(OWN_CHECKS); exit $$status ) || status=1; \
	exit $$status

own-checks:
	$(OWN_CHECKS); exit $$status

clean:
	rm -rf build/tech build/dmt_lane build/dmt_top $(STAMP_DIR)
