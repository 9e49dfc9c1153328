# Insolation-STR build: physical flow of ins_lane and ins_top on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
BUILD     := $(CURDIR)/build/flow
NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan
# twin, so every flop is mapped to DFFHQN and swapped to SDFH later.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

results = $(BUILD)/$(1)/results/asap7/ins_$(1)/base

# A stage runs again only when the content of one of its inputs or its command changes. The
# stamp holds the hash of both.
define stage
	@mkdir -p $(BUILD)/$(1)
	@sum=$$( { echo '$(4)'; sha256sum $(sort $(3)); } | sha256sum | cut -c1-64 ); \
	stamp=$(BUILD)/$(1)/$(2).stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
	  echo "$(1)-$(2): up to date"; \
	else \
	  rm -f $$stamp && $(call orfs,$(1)) $(4) && echo $$sum > $$stamp; \
	fi
endef

include flow/lane/sources.mk
include flow/top/sources.mk

LIB_TCL   := $(wildcard flow/lib/*.tcl) flow/lib/settings.mk
LANE_SET  := flow/lane/config.mk flow/lane/sources.mk $(LIB_TCL) $(wildcard constraints/ins_lane_*.sdc)
TOP_SET   := flow/top/config.mk flow/top/sources.mk $(LIB_TCL) $(wildcard constraints/ins_top_*.sdc)
LANE_OUT  := $(call results,lane)
TOP_OUT   := $(call results,top)

.PHONY: lane-synth lane-floorplan lane-place lane-abstract lane-cts
.PHONY: top-synth top-floorplan top-place
.PHONY: ci-flow check-floorplan clean-flow

# lane
lane-synth:
	$(call stage,lane,synth,$(LANE_RTL) $(LANE_SET),do-yosys-canonicalize do-yosys do-1_synth)

lane-floorplan: lane-synth
	$(call stage,lane,floorplan,$(LANE_OUT)/1_synth.odb $(LANE_SET) $(wildcard flow/lane/*.tcl),do-floorplan)

lane-place: lane-floorplan
	$(call stage,lane,place,$(LANE_OUT)/2_floorplan.odb $(LANE_SET) $(wildcard flow/lane/*.tcl),do-place)

lane-cts: lane-place
	$(call stage,lane,cts,$(LANE_OUT)/3_place.odb $(LANE_SET) $(wildcard flow/lane/*.tcl),do-cts)

# Each timing view is written in a session with one corner loaded, from the SDC without the
# driving cell; with both corners loaded the fast view takes the slow clock-to-output.
lane-abstract: lane-place
	$(call stage,lane,abstract_slow,$(LANE_OUT)/3_place.odb flow/lib/views.tcl,do-views CORNERS=slow VIEW_CORNER=slow)
	$(call stage,lane,abstract_fast,$(LANE_OUT)/3_place.odb flow/lib/views.tcl,do-views CORNERS=fast VIEW_CORNER=fast)

# top
top-synth:
	$(call stage,top,synth,$(TOP_RTL) $(TOP_SET),do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth lane-abstract
	$(call stage,top,floorplan,$(TOP_OUT)/1_synth.odb $(TOP_SET) $(wildcard flow/top/*.tcl) $(LANE_OUT)/ins_lane.lef,do-floorplan)

top-place: top-floorplan
	$(call stage,top,place,$(TOP_OUT)/2_floorplan.odb $(TOP_SET) $(wildcard flow/top/*.tcl) $(LANE_OUT)/ins_lane_slow.lib,do-place)

# checks
check-floorplan:
	openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The lane through global placement, its floorplan and scan targets, and the early sign-off of
# both levels. The flow stops on an unconstrained endpoint, an SDC name that matches nothing,
# an illegal macro or an unconnected supply (flow/lib/gate.tcl).
ci-flow: lane-place
	openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl
	signoff run signoff/ins_lane.toml --early $(LANE_OUT)/3_place.odb
	signoff run signoff/ins_top.toml --early $(if $(wildcard $(TOP_OUT)/3_place.odb),$(TOP_OUT)/3_place.odb,$(TOP_OUT)/1_2_yosys.v)

clean-flow:
	rm -rf $(BUILD)
