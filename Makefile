# Insolation-STR build: physical flow of ins_lane and ins_top on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
BUILD     := $(CURDIR)/build/flow
NUM_CORES ?= 8
PYTHON_EXE ?= python3

# The layouts are built at the 1,200 MHz grade and signed off at both (constraints/ins_grade.tcl).
INS_GRADE ?= 1200

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan
# twin, so every flop is mapped to DFFHQN and swapped to SDFH later.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# $(call orfs,level,configuration,work folder): the work folder is the level's unless named.
# LANE_WORK names the lane whose views and GDS the top reads.
LANE_WORK ?= lane
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/$(or $(2),config.mk) WORK_HOME=$(BUILD)/$(or $(3),$(1)) \
	RESULTS_DIR=$(BUILD)/$(or $(3),$(1))/results LOG_DIR=$(BUILD)/$(or $(3),$(1))/logs \
	REPORTS_DIR=$(BUILD)/$(or $(3),$(1))/reports OBJECTS_DIR=$(BUILD)/$(or $(3),$(1))/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" INS_GRADE=$(INS_GRADE) \
	LANE_VIEWS=$(BUILD)/$(LANE_WORK)/views LANE_GDS=$(BUILD)/$(LANE_WORK)/results/6_final.gds

# an own script in a stage's environment: $(call script,level,script,log,more variables)
script = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) $(4)

results = $(BUILD)/$(1)/results

# A stage runs again only when the content of one of its inputs or its command changes. The
# stamp holds the hash of both. An optional fifth argument names the stage's configuration, a
# sixth its work folder and a seventh its target, for a session that writes over a file that an
# earlier stage writes too (5_1_grt.odb, 5_route.odb): the stamp then also holds the target's
# hash, and the stage runs again when the file no longer has it.
define stage
	@mkdir -p $(BUILD)/$(or $(6),$(1))
	@sum=$$( { echo '$(4) grade $(INS_GRADE)'; sha256sum $(sort $(3)); } | sha256sum | cut -c1-64 ); \
	stamp=$(BUILD)/$(or $(6),$(1))/$(2).stamp; \
	target=$(if $(7),$$( [ -f $(7) ] && sha256sum < $(7) | cut -c1-64 )); \
	if [ -f $$stamp ] && [ "$$(sed -n 1p $$stamp)" = "$$sum" ] && [ "$$(sed -n 2p $$stamp)" = "$$target" ]; then \
	  echo "$(or $(6),$(1))-$(2): up to date"; \
	else \
	  rm -f $$stamp && start=$$(date +%s) && $(call orfs,$(1),$(5),$(6)) $(4) && \
	  { echo $$sum; $(if $(7),sha256sum < $(7) | cut -c1-64;) } > $$stamp && \
	  echo "$(or $(6),$(1))-$(2): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(or $(6),$(1))/stage_times.txt; \
	fi
endef

include flow/lane/sources.mk
include flow/top/sources.mk

# inputs of each stage, beside the previous stage's database
LANE_SET  := flow/lane/config.mk flow/lane/sources.mk flow/lib/settings.mk constraints/ins_grade.tcl \
	$(wildcard constraints/ins_lane_*.sdc)
TOP_SET   := flow/top/config.mk flow/top/sources.mk flow/lib/settings.mk constraints/ins_grade.tcl \
	$(wildcard constraints/ins_top_*.sdc)
LANE_FLOORPLAN_TCL := flow/lib/floorplan.tcl flow/lib/grid.tcl flow/lib/scan.tcl flow/lane/floorplan.tcl \
	flow/lane/pins.tcl flow/lane/pdn.tcl flow/lane/scan.tcl flow/lane/setup.tcl flow/lib/layer_rc.tcl
LANE_PLACE_TCL := flow/lib/scan.tcl flow/lib/supplies.tcl flow/lane/scan.tcl flow/lane/setup.tcl flow/lib/layer_rc.tcl
# The clock tree and later stages read backend.mk, which includes config.mk.
LANE_BACK := $(LANE_SET) flow/lane/backend.mk flow/lane/setup.tcl flow/lib/supplies.tcl flow/lib/layer_rc.tcl
TOP_TCL   := flow/lib/floorplan.tcl flow/lib/grid.tcl flow/lib/scan.tcl flow/lib/supplies.tcl \
	flow/lib/layer_rc.tcl $(addprefix flow/top/,floorplan.tcl pins.tcl pdn.tcl scan.tcl setup.tcl)
TOP_BACK  := $(TOP_SET) flow/top/backend.mk $(TOP_TCL) \
	$(addprefix flow/top/,pre_clock.tcl clock.tcl balance.tcl chains.tcl route.tcl grt.tcl)
LANE_OUT  := $(call results,lane)
TOP_OUT   := $(call results,top)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-abstract
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-abstract top-bumps
.PHONY: top-lane-pins
.PHONY: lane-gate top-gate lane-metrics top-metrics ci-flow check-floorplan images congestion lane-image top-image clean-flow ci checks unit signoff handoff

# lane
lane-synth:
	$(call stage,lane,synth,$(LANE_RTL) $(LANE_SET),do-yosys-canonicalize do-yosys do-1_synth)

lane-floorplan: lane-synth
	$(call stage,lane,floorplan,$(LANE_OUT)/1_synth.odb $(LANE_SET) $(LANE_FLOORPLAN_TCL),do-floorplan)

lane-place: lane-floorplan
	$(call stage,lane,place,$(LANE_OUT)/2_floorplan.odb $(LANE_SET) $(LANE_PLACE_TCL),do-place)

lane-cts: lane-place
	$(call stage,lane,cts,$(LANE_OUT)/3_place.odb $(LANE_BACK) flow/lane/clock.tcl,do-cts,backend.mk)

# Global routing is a stage of its own, so that congestion and timing are judged before the
# detailed router runs.
lane-grt: lane-cts
	$(call stage,lane,grt,$(LANE_OUT)/4_cts.odb $(LANE_BACK) flow/lane/route.tcl,do-5_1_grt,backend.mk)

# The flow stops when the detailed router leaves a violation.
lane-route: lane-grt
	$(call stage,lane,route,$(LANE_OUT)/5_1_grt.odb $(LANE_BACK) flow/lane/band.tcl,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,backend.mk)
	scripts/route_clean.sh $(BUILD)/lane/logs/5_2_route.log $(BUILD)/lane/reports/5_route_drc.rpt

lane-final: lane-route
	$(call stage,lane,final,$(LANE_OUT)/5_route.odb $(LANE_BACK),do-finish do-gds,backend.mk)

# Each timing view is written in a session with one corner loaded, from the SDC without the
# driving cell; with both corners loaded the fast view takes the slow clock-to-output. The
# views come from the routed lane with extracted parasitics.
LANE_VIEW_SOURCE ?= 6_final
VIEW_ARGS = VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW_SDC=$(CURDIR)/constraints/ins_lane_func.sdc VIEW_DIR=$(BUILD)/lane/views
VIEW_SCRIPTS = flow/lib/views.tcl flow/lib/extract.tcl flow/lib/view_limits.tcl scripts/lib_pin_limits.py \
	constraints/ins_lane_func.sdc
VIEW_IN = $(LANE_OUT)/$(LANE_VIEW_SOURCE).odb $(VIEW_SCRIPTS)
# $(call lane_views,work folder,inputs,arguments): the slow, fast and typical views
define lane_views
	$(call stage,lane,views_slow,$(2),run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow $(3),backend.mk,$(1))
	$(call stage,lane,views_fast,$(2),run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast $(3),backend.mk,$(1))
	$(call stage,lane,views_typ,$(2),run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_typ CORNERS=typ TYP_LIB_FILES="\$$(TC_NLDM_LIB_FILES)" $(3),backend.mk,$(1))
endef
# CI takes the views from the placed lane (LANE_VIEW_SOURCE = 3_place), so that it need not
# route; that run overwrites the routed views in the same folder.
LANE_VIEW_STAGE = $(if $(filter 3_place,$(LANE_VIEW_SOURCE)),lane-place,lane-final)
lane-abstract: $(LANE_VIEW_STAGE)
	$(call lane_views,lane,$(VIEW_IN),$(VIEW_ARGS))

# top
# The top links the lanes by their abstract from the routed lane. The typical view is written
# for sign-off only.
LANE_VIEW_FILES := $(addprefix $(BUILD)/$(LANE_WORK)/views/,ins_lane.lef ins_lane_slow.lib ins_lane_fast.lib)
# Every top stage times the lanes by their views, so the views are inputs of each; a stage
# that listed only the synthesis kept top-20's placement for lane-10's views.
TOP_SET  += $(LANE_VIEW_FILES)
TOP_BACK += $(LANE_VIEW_FILES)

top-synth: lane-abstract
	$(call stage,top,synth,$(TOP_RTL) $(TOP_SET) $(LANE_VIEW_FILES),do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call stage,top,floorplan,$(TOP_OUT)/1_synth.odb $(TOP_SET) $(TOP_TCL),do-floorplan)

top-place: top-floorplan
	$(call stage,top,place,$(TOP_OUT)/2_floorplan.odb $(TOP_SET) $(TOP_TCL),do-place)

# Hold is repaired in one session for each corner and mode, fast first; the last writes
# 4_cts.odb. $(call hold_session,corner,mode,source,target)
TOP_TYP_LIBS = \$$(TC_NLDM_LIB_FILES) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(BUILD)/$(LANE_WORK)/views/ins_lane_typ.lib
HOLD_SDC_func  = constraints/ins_top_flow.sdc constraints/ins_top_func.sdc
HOLD_SDC_shift = constraints/ins_top_shift.sdc
# Hold margins by class: the ECO's 4 ps and the hold lost at the 95th percentile between the
# session's estimate and the routed layout (scripts/hold_buffers.sh), the larger of release
# 1.2's figure and the grade's. Release 1.2's: top-11; pclk registers lost 40 ps from the
# global routes in shift (top-12) and 11 ps in func (top-13); paths from a lane's outputs keep
# the ECO's 6 ps for the lanes' views on top of the register data margin after the tree, and
# on the global routes lost up to 7.3 ps to the routed layout while the views read them 4.3 ps
# better than flat timing (top-15), so 4 + 7.3 + 4.3 ps. The grade's (top-21,
# runs/top-21/hold_buffers.txt), where they are larger: output ports lost 9.7 ps from the
# tree, 9.3 ps (func) and 10.7 ps (shift) from the global routes; SRAM pins 9.9 ps and pclk
# registers 14.8 ps (func) from the global routes. One list for each mode.
TREE_HOLD_MARGINS = {scan input} 7 {register data} 9 {pclk register data} 9 {lane output} 15 \
	{SRAM pin} 14 {lane pin} 5 {output port} 14
GRT_HOLD_MARGINS_func  = {scan input} 7 {register data} 9 {pclk register data} 19 {lane output} 16 \
	{SRAM pin} 14 {lane pin} 6 {output port} 14
GRT_HOLD_MARGINS_shift = {scan input} 7 {register data} 9 {pclk register data} 45 {lane output} 16 \
	{SRAM pin} 14 {lane pin} 6 {output port} 15
hold_session = $(call stage,top,hold_$(1)_$(2),$(TOP_OUT)/$(3) flow/top/hold.tcl flow/lib/hold_classes.tcl flow/lib/liberty.tcl flow/lib/session.tcl $(HOLD_SDC_$(2)),run RUN_SCRIPT=$(CURDIR)/flow/top/hold.tcl RUN_LOG_NAME_STEM=4_2_hold_$(1)_$(2) CORNERS=$(1) HOLD_SDC=$(CURDIR)/$(firstword $(HOLD_SDC_$(2))) HOLD_SOURCE=$(3) HOLD_TARGET=$(4) HOLD_MARGINS="$(TREE_HOLD_MARGINS)" $(if $(filter typ,$(1)),TYP_LIB_FILES="$(TOP_TYP_LIBS)"),backend.mk,,$(TOP_OUT)/$(4))

# Six sessions of one kind, fast, typical and slow in the functional and the shift mode, each
# on the database of the one before: $(call six_sessions,session,source,stem,target)
define six_sessions
	$(call $(1),fast,func,$(2),$(3)_1.odb)
	$(call $(1),fast,shift,$(3)_1.odb,$(3)_2.odb)
	$(call $(1),typ,func,$(3)_2.odb,$(3)_3.odb)
	$(call $(1),typ,shift,$(3)_3.odb,$(3)_4.odb)
	$(call $(1),slow,func,$(3)_4.odb,$(3)_5.odb)
	$(call $(1),slow,shift,$(3)_5.odb,$(4))
endef

top-cts: top-place
	$(call stage,top,cts,$(TOP_OUT)/3_place.odb $(TOP_BACK),do-4_1_cts,backend.mk)
	$(call six_sessions,hold_session,4_1_cts.odb,4_2_hold,4_cts.odb)

# Hold is repaired again on the global routes, one session for each corner and mode as after
# the tree; the first reads the copy that grt.tcl writes, the last writes 5_1_grt.odb again.
GRT_HOLD_IN = flow/top/grt_hold.tcl flow/top/route.tcl flow/lib/hold_classes.tcl \
	flow/lib/liberty.tcl flow/lib/session.tcl flow/lib/supplies.tcl
grt_hold_session = $(call stage,top,grt_hold_$(1)_$(2),$(TOP_OUT)/$(3) $(GRT_HOLD_IN) $(HOLD_SDC_$(2)),run RUN_SCRIPT=$(CURDIR)/flow/top/grt_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold_$(1)_$(2) CORNERS=$(1) HOLD_SDC=$(CURDIR)/$(firstword $(HOLD_SDC_$(2))) HOLD_SOURCE=$(3) HOLD_TARGET=$(4) HOLD_MARGINS="$(GRT_HOLD_MARGINS_$(2))" $(if $(filter typ,$(1)),TYP_LIB_FILES="$(TOP_TYP_LIBS)"),backend.mk,,$(TOP_OUT)/$(4))

top-grt: top-cts
	$(call stage,top,grt,$(TOP_OUT)/4_cts.odb $(TOP_BACK),do-5_1_grt,backend.mk)
	$(call six_sessions,grt_hold_session,5_1_grt_raw.odb,5_1_grt_hold,5_1_grt.odb)

top-route: top-grt
	$(call stage,top,route,$(TOP_OUT)/5_1_grt.odb $(TOP_BACK),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,backend.mk)
	scripts/route_clean.sh $(BUILD)/top/logs/5_2_route.log $(BUILD)/top/reports/5_route_drc.rpt

# The merge draws the lane's standard cells and vias twice (run top-08), so they are drawn
# again from the lane's GDS alone; this runs each time and gives the same file.
# Hold misses left on the routed layout are mended by swapping cells on their data paths to a
# slower threshold voltage, and where none is left, the capture clock's leaf buffer or the
# buffer above it to a faster one; one session for each corner and mode as for hold, on
# parasitics extracted once in a session of their own; the last writes 5_route.odb again.
# $(call eco_session,corner,mode,source,target)
ECO_SDC_func  = constraints/ins_top_func.sdc constraints/signoff/ins_top_func_scan.sdc
ECO_SDC_shift = constraints/ins_top_shift.sdc
eco_session = $(call stage,top,eco_$(1)_$(2),$(TOP_OUT)/$(3) $(TOP_OUT)/5_4_eco.spef flow/top/eco.tcl flow/top/eco_vt.tcl flow/lib/liberty.tcl flow/lib/session.tcl flow/lib/hold_classes.tcl $(ECO_SDC_$(2)),run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(1)_$(2) CORNERS=$(1) ECO_SDC="$(addprefix $(CURDIR)/,$(ECO_SDC_$(2)))" ECO_SOURCE=$(3) ECO_TARGET=$(4) ECO_SPEF=5_4_eco.spef ECO_HOLD_MARGIN=4 ECO_LANE_MARGIN=6 $(if $(filter typ,$(1)),TYP_LIB_FILES="$(TOP_TYP_LIBS)"),backend.mk,,$(TOP_OUT)/$(4))

# Slew is mended first, at SS, by drivers swapped to a faster threshold voltage (eco_slew.tcl);
# the hold sessions then leave those drivers as they are. The target keeps 10% of the kit's
# 320 ps: the flow's extraction read top-16's worst pin as sign-off did (0.321 ns both), and
# the hold sessions after it may swap other cells to slower ones.
ECO_SLEW_TARGET = 288
top-eco: top-route
	$(call stage,top,eco_extract,$(TOP_OUT)/5_3_fillcell.odb flow/lib/eco_extract.tcl,run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_SOURCE=5_3_fillcell.odb ECO_SPEF=5_4_eco.spef,backend.mk)
	$(call stage,top,eco_slew,$(TOP_OUT)/5_3_fillcell.odb $(TOP_OUT)/5_4_eco.spef flow/top/eco_slew.tcl flow/top/eco_vt.tcl flow/lib/liberty.tcl flow/lib/session.tcl $(ECO_SDC_func),run RUN_SCRIPT=$(CURDIR)/flow/top/eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco_slew CORNERS=slow ECO_SDC="$(addprefix $(CURDIR)/,$(ECO_SDC_func))" ECO_SOURCE=5_3_fillcell.odb ECO_TARGET=5_4_eco_0.odb ECO_SPEF=5_4_eco.spef ECO_SLEW_TARGET=$(ECO_SLEW_TARGET),backend.mk)
	$(call six_sessions,eco_session,5_4_eco_0.odb,5_4_eco,5_route.odb)

top-final: top-eco
	$(call stage,top,final,$(TOP_OUT)/5_route.odb $(TOP_BACK) $(BUILD)/lane/results/6_final.gds,do-finish do-gds,backend.mk)
	$(PYTHON_EXE) scripts/gds_lane_cells.py $(TOP_OUT)/6_final.gds $(BUILD)/lane/results/6_final.gds \
	  $(TOP_OUT)/6_final.def $(BUILD)/top/objects/klayout.lyt

# The top's hand-off views, one corner a session as for the lane
TOP_VIEW_ARGS = VIEW_SOURCE=6_final VIEW_SDC=$(CURDIR)/constraints/ins_top_func.sdc VIEW_DIR=$(BUILD)/top/views
TOP_VIEW_IN = $(TOP_OUT)/6_final.odb flow/lib/views.tcl flow/lib/extract.tcl constraints/ins_top_func.sdc $(LANE_VIEW_FILES)
top-abstract: top-final
	$(call stage,top,views_slow,$(TOP_VIEW_IN),run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow $(TOP_VIEW_ARGS),backend.mk)
	$(call stage,top,views_fast,$(TOP_VIEW_IN),run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast $(TOP_VIEW_ARGS),backend.mk)
	$(call stage,top,views_typ,$(TOP_VIEW_IN) $(BUILD)/lane/views/ins_lane_typ.lib,run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_typ CORNERS=typ TYP_LIB_FILES="$(TOP_TYP_LIBS)" $(TOP_VIEW_ARGS),backend.mk)

# bump feed points for the IR analysis, from the top's grid (a committed, generated file)
top-bumps: top-floorplan
	BUMP_DB=$(TOP_OUT)/2_floorplan.odb BUMP_OUT=$(CURDIR)/signoff/ins_top.power.toml openroad -exit -no_init scripts/bumps.tcl

# checks and pictures
lane-gate: lane-place
	$(call script,lane,flow/lib/gate.tcl,gate,GATE_SOURCE=3_place GATE_SDC=$(CURDIR)/constraints/ins_lane_func.sdc)

top-gate: top-place
	$(call script,top,flow/lib/gate.tcl,gate,GATE_SOURCE=3_place GATE_SDC=$(CURDIR)/constraints/ins_top_func.sdc)

# cell counts, Vt shares and worst paths for the run records
# LANE_METRICS names the lane's database (3_place, 4_cts, 5_1_grt, 6_final); its stage must exist.
LANE_METRICS ?= 3_place
lane-metrics:
	$(call script,lane,flow/lib/metrics.tcl,metrics_$(LANE_METRICS),METRICS_SOURCE=$(LANE_METRICS))

top-metrics: top-place
	$(call script,top,flow/lib/metrics.tcl,metrics,METRICS_SOURCE=3_place)

check-floorplan:
	CHECK_LEVEL=lane openroad -exit -no_init scripts/check_floorplan.tcl
	if [ -f $(TOP_OUT)/3_place.odb ]; then CHECK_LEVEL=top openroad -exit -no_init scripts/check_floorplan.tcl; fi
	scripts/test_check_floorplan.sh

# Committed pictures are cut to 16 colours to stay small.
lane-image: lane-final
	$(call script,lane,flow/lib/image.tcl,image_route,IMAGE_SOURCE=6_final IMAGE_RESOLUTION=0.12 IMAGE_LAYERS="M2 M3 M4 M5 M6" IMAGE_FILE=$(CURDIR)/runs/images/lane_route.png)
	magick runs/images/lane_route.png -colors 16 PNG8:runs/images/lane_route.png

top-image: top-final
	$(call script,top,flow/lib/image.tcl,image_route,IMAGE_SOURCE=6_final IMAGE_RESOLUTION=0.25 IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" IMAGE_FILE=$(CURDIR)/runs/images/top_route.png)
	magick runs/images/top_route.png -colors 16 PNG8:runs/images/top_route.png

# slew and load at the lanes' pins of the routed top, at SS
top-lane-pins: top-abstract
	$(call orfs,top) run RUN_SCRIPT=$(CURDIR)/scripts/lane_pins.tcl RUN_LOG_NAME_STEM=lane_pins CORNERS=slow CHECK_SDC=$(CURDIR)/constraints/ins_top_func.sdc

# Estimated against extracted wire RC, delay and slew of the clock nets and the long nets, after
# the tree, at global route and on the routed layout, one session each (flow/lib/rc_compare.tcl),
# with the table in runs/RC_RUN/rc_compare.txt
RC_LEVEL ?= top
RC_RUN   ?= top-20
RC_OUT    = $(BUILD)/$(RC_LEVEL)/rc_compare
RC_DB_tree   = 4_cts.odb
RC_DB_grt    = 5_1_grt.odb
RC_DB_routed = 6_final.odb
rc_session = $(call orfs,$(RC_LEVEL),backend.mk) run RUN_SCRIPT=$(CURDIR)/flow/lib/rc_compare.tcl RUN_LOG_NAME_STEM=rc_$(1) \
	CORNERS=slow RC_LEVEL=$(RC_LEVEL) RC_STATE=$(1) RC_DB=$(call results,$(RC_LEVEL))/$(RC_DB_$(1)) \
	RC_SDC=$(CURDIR)/constraints/ins_$(RC_LEVEL)_func.sdc RC_OUT=$(RC_OUT)
.PHONY: rc-compare
rc-compare:
	mkdir -p runs/$(RC_RUN)
	$(call rc_session,tree)
	$(call rc_session,grt)
	$(call rc_session,routed)
	$(PYTHON_EXE) scripts/rc_table.py $(RC_OUT) "$(RC_LEVEL), run $(RC_RUN)" runs/$(RC_RUN)/rc_compare.txt

# Global-route congestion of both levels: pictures in runs/images and excerpts in the records of
# the runs named by LANE_RUN and TOP_RUN
LANE_RUN ?= lane-07
TOP_RUN  ?= top-18
CONGESTION = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 4 flow/lib/congestion.tcl
congestion:
	mkdir -p runs/images runs/$(LANE_RUN) runs/$(TOP_RUN)
	CONGESTION_DB=$(BUILD)/lane/results/5_1_grt.odb CONGESTION_RUN=$(LANE_RUN) CONGESTION_BANDS=1 \
	  CONGESTION_WORST=8 CONGESTION_RESOLUTION=0.08 CONGESTION_IMAGE=runs/images/lane_congestion.png \
	  CONGESTION_REPORT=runs/$(LANE_RUN)/congestion.txt $(CONGESTION)
	CONGESTION_DB=$(BUILD)/top/results/5_1_grt.odb CONGESTION_RUN=$(TOP_RUN) CONGESTION_BANDS=0 \
	  CONGESTION_WORST=10 CONGESTION_RESOLUTION=0.2 CONGESTION_IMAGE=runs/images/top_congestion.png \
	  CONGESTION_REPORT=runs/$(TOP_RUN)/congestion.txt $(CONGESTION)
	for image in runs/images/lane_congestion.png runs/images/top_congestion.png; do \
	  magick $$image -colors 64 PNG8:$$image; done

images:
	mkdir -p runs/images
	$(call script,lane,flow/lib/image.tcl,image,IMAGE_SOURCE=3_place IMAGE_RESOLUTION=0.12 IMAGE_LAYERS=M6 IMAGE_FILE=$(CURDIR)/runs/images/lane_place.png)
	$(call script,top,flow/lib/image.tcl,image,IMAGE_SOURCE=3_place IMAGE_RESOLUTION=0.25 IMAGE_LAYERS= IMAGE_FILE=$(CURDIR)/runs/images/top_place.png)
	for image in runs/images/lane_place.png runs/images/top_place.png; do magick $$image -colors 16 PNG8:$$image; done

# The lane through global placement, its floorplan and scan targets, and the early sign-off of
# both levels. The flow stops on an unconstrained endpoint, an SDC name that matches nothing,
# an illegal macro or an unconnected supply (lane-gate).
ci-flow: lane-gate
	$(MAKE) --no-print-directory top-synth LANE_VIEW_SOURCE=3_place
	CHECK_LEVEL=lane openroad -exit -no_init scripts/check_floorplan.tcl
	signoff run signoff/ins_lane.toml --early $(LANE_OUT)/3_place.odb
	signoff run signoff/ins_lane_1200.toml --early $(LANE_OUT)/3_place.odb
	signoff run signoff/ins_top.toml --early $(if $(wildcard $(TOP_OUT)/3_place.odb),$(TOP_OUT)/3_place.odb,$(TOP_OUT)/1_2_yosys.v)
	signoff run signoff/ins_top_1200.toml --early $(if $(wildcard $(TOP_OUT)/3_place.odb),$(TOP_OUT)/3_place.odb,$(TOP_OUT)/1_2_yosys.v)

# the project's own simulations: four-state reset on RTL and netlists, scan shift of both levels
checks:
	scripts/reset_xsim.sh rtl
	scripts/reset_xsim.sh netlist
	scripts/scan_shift.sh lane
	SCAN_LANE_DB=$(LANE_OUT)/6_final.odb scripts/scan_shift.sh top

# unit benches of the APB block and bond estimator, the queues, the channelizer and the lane
UNIT_OUT := $(CURDIR)/build/unit
unit:
	OUT=$(UNIT_OUT)/apb sh tests/unit/apb/run.sh
	QUEUE_BUILD=$(UNIT_OUT)/queue sh tests/unit/queue/run.sh
	python3 tests/unit/channelizer/run_chan.py --work $(UNIT_OUT)/channelizer
	python3 tests/unit/lane/lane_test.py --workdir $(UNIT_OUT)/lane

# Both levels from a clean checkout to GDS and hand-off views, then the signoff command in the
# configurations of both grades and the project's own checks on the routed layouts
signoff: top-abstract
	bash scripts/signoff.sh

# hand-off views of both levels, the source and resolved SDC of each mode at both grades and
# the crossing report of each grade, with their manifest, in build/handoff
handoff: top-abstract
	bash scripts/handoff.sh

# the test command of .ci/run
ci:
	bash scripts/ci.sh

clean-flow:
	rm -rf $(BUILD)
