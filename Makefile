# bseg implementation flow: Yosys and OpenROAD, one script and one checkpoint per stage

include flow/config.mk

# A grade is the design at other settings, built from release 1.1's sources by
# the same scripts in a build folder of its own (make GRADE=1ghz).
GRADE ?=
ifneq ($(GRADE),)
GRADE_DIR := grades/$(GRADE)
GRADE_CONFIG := $(GRADE_DIR)/config.mk
include $(GRADE_CONFIG)
endif

BUILD ?= build/flow
DESIGN_JSON ?= design.json
FUNC_SDC ?= constraints/bseg_func.sdc
SHIFT_SDC ?= constraints/bseg_shift.sdc
OPENROAD := openroad -no_init -exit
PLACE_DENSITY ?= 0.55

export FLOW_DIR := $(CURDIR)/flow
export SCRIPTS_DIR := $(CURDIR)/scripts
export TECH_DIR := $(CURDIR)/$(BUILD)/tech
export SDC_FUNC := $(CURDIR)/$(FUNC_SDC)
export SDC_SHIFT := $(CURDIR)/$(SHIFT_SDC)
export PLACE_DENSITY
export SYNTH_NETLIST SCAN_ODB FLOORPLAN_ODB PDN_ODB GLOBAL_ODB PLACE_ODB CTS_ODB ROUTE_ODB ECO_ODB FINAL_ODB

.PHONY: scan_en_paths drc_draws signoff_builds global_place ci_grade check_global grade_sources grade_views check_final verify_clock_slew verify_grade formal_grade formal_size_bins eco_sources eco_synth eco_views ci_size_bins verify_size_bins all synth scan floorplan pdn place ir cts route eco finish gds views check_floorplan ci ci_checks verify_netlist verify_reset_x verify_scan verify_slvt verify_gds signoff picture formal paths clean FORCE
all: views

# Each stage depends on a digest of its inputs' content, rewritten only when
# that content changes, so an edit that restores a file redoes nothing and
# a touched file without changes redoes nothing either.
# $(call digest,STAGE,FILES,SETTINGS,UPSTREAM)
define digest
$(BUILD)/$(1)/inputs.sha256: FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3) THREADS=$(THREADS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# An OpenROAD stage fails on a constraint that matches nothing. A stage's
# own checkpoints and settings go on its command line (ENV) and never in a
# target-specific export, because make passes such a variable on to every
# prerequisite that it builds for the target, the stages of another release
# among them.
# $(call openroad_stage,SCRIPT,LOG,ENV)
define openroad_stage
	@mkdir -p $(@D)
	OUT_DIR=$(CURDIR)/$(@D) $(3) $(OPENROAD) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
	@if grep -E '\[WARNING STA-03(49|5[0-9]|6[0-9])\]' $(2); then echo "$(2): a constraint matches nothing"; exit 1; fi
endef

COMMON := flow/common.tcl flow/config.mk $(GRADE_CONFIG) $(FUNC_SDC)

# technology views without M8 and M9
TECH_VIEWS := $(BUILD)/tech/asap7_tech_m7.lef
$(eval $(call digest,tech,flow/trim_stack.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef,,))
$(TECH_VIEWS): $(BUILD)/tech/inputs.sha256
	python3 flow/trim_stack.py --out $(BUILD)/tech \
	  --lef $(foreach vt,$(SYNTH_VT) $(REPAIR_VT),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef) > $(BUILD)/tech/trim.log

# a grade's sources: release 1.0's RTL and bench with the patches of release
# 1.1, then the grade's own RTL patches
ifneq ($(GRADE),)
GRADE_SRC := $(BUILD)/src
GRADE_PATCHES := $(sort $(wildcard eco/size_bins/*.patch)) $(sort $(wildcard $(GRADE_DIR)/*.patch))
GRADE_SOURCES := $(GRADE_SRC)/patched
$(eval $(call digest,src,$(RELEASE_RTL_FILES) tb/bseg_model.sv tb/bseg_tb.sv $(GRADE_PATCHES),,))
$(GRADE_SOURCES): $(GRADE_SRC)/inputs.sha256
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	mkdir -p $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	cp $(RELEASE_RTL_FILES) $(GRADE_SRC)/rtl/
	cp tb/bseg_model.sv tb/bseg_tb.sv $(GRADE_SRC)/tb/
	for file in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$file || exit 1; done
	touch $@
grade_sources: $(GRADE_SOURCES)
endif

# synthesis
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN_NAME).v
$(eval $(call digest,synth,$(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl flow/config.mk $(GRADE_CONFIG),QUEUE_DEPTH=$(QUEUE_DEPTH) SYNTH_ADDERS=$(SYNTH_ADDERS),$(GRADE_SOURCES)))
$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha256
	OUT_DIR=$(CURDIR)/$(@D) yosys -q -c flow/synth.tcl -l $(@D)/yosys.log > /dev/null || { tail -20 $(@D)/yosys.log; exit 1; }
synth: $(SYNTH_NETLIST)

# scan flops
SCAN_ODB := $(BUILD)/scan/$(DESIGN_NAME).odb
$(eval $(call digest,scan,flow/scan.tcl $(COMMON) $(SYNTH_NETLIST) $(TECH_VIEWS),,$(SYNTH_NETLIST) $(TECH_VIEWS)))
$(SCAN_ODB): $(BUILD)/scan/inputs.sha256
	$(call openroad_stage,flow/scan.tcl,$(@D)/scan.log)
scan: $(SCAN_ODB)

# floorplan, macros, pins and keep-out
FLOORPLAN_ODB := $(BUILD)/floorplan/$(DESIGN_NAME).odb
$(eval $(call digest,floorplan,flow/floorplan.tcl $(COMMON) $(SCAN_ODB),,$(SCAN_ODB)))
$(FLOORPLAN_ODB): $(BUILD)/floorplan/inputs.sha256
	$(call openroad_stage,flow/floorplan.tcl,$(@D)/floorplan.log)
floorplan: $(FLOORPLAN_ODB)

# power grid
PDN_ODB := $(BUILD)/pdn/$(DESIGN_NAME).odb
$(eval $(call digest,pdn,flow/pdn.tcl scripts/grid_tracks.tcl $(COMMON) $(FLOORPLAN_ODB),,$(FLOORPLAN_ODB)))
$(PDN_ODB): $(BUILD)/pdn/inputs.sha256
	$(call openroad_stage,flow/pdn.tcl,$(@D)/pdn.log)
pdn: $(PDN_ODB)

# placement: global, scan chains, repair and legalization
GLOBAL_ODB := $(BUILD)/place/global.odb
PLACE_ODB := $(BUILD)/place/$(DESIGN_NAME).odb
$(eval $(call digest,place,flow/place.tcl flow/stitch.tcl flow/detail_place.tcl $(COMMON) $(PDN_ODB),PLACE_DENSITY=$(PLACE_DENSITY),$(PDN_ODB)))
$(GLOBAL_ODB): $(BUILD)/place/inputs.sha256
	$(call openroad_stage,flow/place.tcl,$(@D)/global.log)
$(PLACE_ODB): $(GLOBAL_ODB)
	$(call openroad_stage,flow/detail_place.tcl,$(@D)/detail.log)
global_place: $(GLOBAL_ODB)
place: $(PLACE_ODB) check_floorplan

check_floorplan: $(PLACE_ODB)
	$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/place/check_floorplan.log 2>&1 \
	  || { cat $(BUILD)/place/check_floorplan.log | grep -v '^\[WARNING STA-1'; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/place/check_floorplan.log

# static drop of the grid at the sizing load, on the placed database
ir: $(PLACE_ODB)
	OUT_DIR=$(CURDIR)/$(BUILD)/place $(OPENROAD) scripts/ir_estimate.tcl > $(BUILD)/place/ir_estimate.log 2>&1 \
	  || { tail -20 $(BUILD)/place/ir_estimate.log; exit 1; }
	@cat $(BUILD)/place/ir_estimate.txt

# clock tree
CTS_ODB := $(BUILD)/cts/$(DESIGN_NAME).odb
# A grade's tree keeps its sink clusters within 30 um and buffers every 50 um:
# with the defaults, level-six buffers near the middle drove leaf buffers up
# to 113 um away, and the collector's port registers came 64 ps after the
# mean at SS (run A1). Built on A1's placement, these options put them 31 ps
# after it and the whole tree's skew fell from 121 to 65 ps.
CTS_SETTINGS :=
CTS_ENV :=
ifneq ($(GRADE),)
GRADE_CTS_ARGS := -sink_clustering_max_diameter 30 -distance_between_buffers 50
CTS_ENV := CTS_EXTRA_ARGS='$(GRADE_CTS_ARGS)'
CTS_SETTINGS := CTS_EXTRA_ARGS=$(GRADE_CTS_ARGS)
endif
ifneq ($(CLOCK_ROOT_BUFFER),)
CTS_ENV += CLOCK_ROOT_BUFFER=$(CLOCK_ROOT_BUFFER)
CTS_SETTINGS += CLOCK_ROOT_BUFFER=$(CLOCK_ROOT_BUFFER)
endif
$(eval $(call digest,cts,flow/cts.tcl $(COMMON) $(PLACE_ODB),$(CTS_SETTINGS),$(PLACE_ODB)))
$(CTS_ODB): $(BUILD)/cts/inputs.sha256
	$(call openroad_stage,flow/cts.tcl,$(@D)/cts.log,$(CTS_ENV))
cts: $(CTS_ODB)

# routing on M1 to M7, antennas
ROUTE_ODB := $(BUILD)/route/$(DESIGN_NAME).odb
$(eval $(call digest,route,flow/route.tcl $(COMMON) $(CTS_ODB),MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER),$(CTS_ODB)))
$(ROUTE_ODB): $(BUILD)/route/inputs.sha256
	$(call openroad_stage,flow/route.tcl,$(@D)/route.log)
route: $(ROUTE_ODB)

# timing ECO on the routed database
# A grade's round takes the minimum input delays from sign-off's reference
# register at FF, where the two-corner view read the port paths' hold up to
# 44 ps too well (run A1).
ECO_ODB := $(BUILD)/eco/$(DESIGN_NAME).odb
ifneq ($(GRADE),)
GRADE_HOLD_CORNER := FF
ECO_ENV := ECO_HOLD_CORNER=$(GRADE_HOLD_CORNER)
ECO_SETTINGS := MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) ECO_HOLD_CORNER=$(GRADE_HOLD_CORNER)
else
ECO_ENV :=
ECO_SETTINGS := MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)
endif
$(eval $(call digest,eco,flow/extract.tcl flow/eco.tcl flow/port_reference.tcl $(COMMON) $(ROUTE_ODB),$(ECO_SETTINGS),$(ROUTE_ODB)))
$(ECO_ODB): $(BUILD)/eco/inputs.sha256
	$(call openroad_stage,flow/extract.tcl,$(@D)/extract.log)
	$(call openroad_stage,flow/eco.tcl,$(@D)/eco.log,$(ECO_ENV))
	@cat $(@D)/eco.txt
eco: $(ECO_ODB)

# A grade's last setup misses are repaired by flavor swaps on the routed
# database, on its own extraction: a full round on the grade rerouted a
# col_tready path around an RVT delay cell, 35 ps over at SS (run A3).
FINISH_START := $(ECO_ODB)
ifneq ($(GRADE),)
SWAP_ODB := $(BUILD)/swap/$(DESIGN_NAME).odb
SWAP_START := $(ECO_ODB)
$(eval $(call digest,swap,flow/extract.tcl flow/vt_swap.tcl flow/port_reference.tcl $(COMMON) $(ECO_ODB),,$(ECO_ODB)))
$(SWAP_ODB): $(BUILD)/swap/inputs.sha256
	@mkdir -p $(@D)
	ROUTE_ODB=$(SWAP_START) OUT_DIR=$(CURDIR)/$(@D) $(OPENROAD) flow/extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -40 $(@D)/extract.log; exit 1; }
	SWAP_START_ODB=$(SWAP_START) OUT_DIR=$(CURDIR)/$(@D) $(OPENROAD) flow/vt_swap.tcl > $(@D)/vt_swap.log 2>&1 \
	  || { tail -40 $(@D)/vt_swap.log; exit 1; }
	@if grep -E '\[WARNING STA-03(49|5[0-9]|6[0-9])\]' $(@D)/vt_swap.log; then echo "$(@D)/vt_swap.log: a constraint matches nothing"; exit 1; fi
	@cat $(@D)/vt_swap.txt
FINISH_START := $(SWAP_ODB)
endif

# fill, final database and hand-off views
FINAL_ODB := $(BUILD)/final/$(DESIGN_NAME).odb
$(eval $(call digest,final,flow/finish.tcl scripts/grid_tracks.tcl scripts/clock_report.tcl $(COMMON) $(FINISH_START),,$(FINISH_START)))
$(FINAL_ODB): $(BUILD)/final/inputs.sha256
	$(call openroad_stage,flow/finish.tcl,$(@D)/finish.log,ECO_ODB=$(FINISH_START))
finish: $(FINAL_ODB)

# GDS with the seven-metal layer map
GDS := $(BUILD)/final/$(DESIGN_NAME).gds
$(eval $(call digest,gds,flow/gds.py $(FINAL_ODB) $(TECH_VIEWS),,$(FINAL_ODB)))
$(GDS): $(BUILD)/gds/inputs.sha256
	klayout -b -r flow/gds.py -rd def_file=$(BUILD)/final/$(DESIGN_NAME).def -rd tech=$(BUILD)/tech/asap7_m7.lyt \
	  -rd gds_dir=$(PLATFORM_DIR)/gds -rd vts="$(SYNTH_VT) $(REPAIR_VT)" -rd out=$@ > $(BUILD)/gds/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/gds/gds.log; exit 1; }
gds: $(GDS)

# hand-off views: the constraints of each mode and a Liberty model of each
# corner, each in a session of its own, the abstract LEF with the SS model,
# and copies of the final database, netlist, parasitics and GDS
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(DESIGN_NAME)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(BUILD)/views/$(DESIGN_NAME)_$(mode).sdc) \
  $(foreach kind,odb v spef gds,$(BUILD)/views/$(DESIGN_NAME).$(kind))
$(eval $(call digest,views,flow/views.tcl flow/common.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FINAL_ODB),,$(FINAL_ODB)))
$(BUILD)/views/$(DESIGN_NAME)_%.lib: $(BUILD)/views/inputs.sha256
	@mkdir -p $(@D)
	OUT_DIR=$(CURDIR)/$(@D) VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }
$(BUILD)/views/$(DESIGN_NAME)_%.sdc: $(BUILD)/views/inputs.sha256
	@mkdir -p $(@D)
	OUT_DIR=$(CURDIR)/$(@D) VIEW_MODE=$* $(OPENROAD) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }
$(BUILD)/views/$(DESIGN_NAME).%: $(FINAL_ODB) $(GDS)
	@mkdir -p $(@D)
	cp $(BUILD)/final/$(@F) $@
views: $(VIEWS)

# ECO size_bins on release 1.0: the patches of eco/size_bins applied to a
# copy of the RTL and bench. Release 1.0's own files stay as they are.
ECO_NAME := size_bins
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SOURCES := $(ECO_SRC)/patched
$(eval $(call digest,$(ECO_NAME)/src,$(RTL_FILES) tb/bseg_model.sv tb/bseg_tb.sv $(ECO_PATCHES),,))
$(ECO_SOURCES): $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp $(RTL_FILES) $(ECO_SRC)/rtl/
	cp tb/bseg_model.sv tb/bseg_tb.sv $(ECO_SRC)/tb/
	for file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$file || exit 1; done
	touch $@
eco_sources: $(ECO_SOURCES)

# resynthesis of the patched RTL, by release 1.0's script
ECO_SYNTH := $(ECO_BUILD)/synth/$(DESIGN_NAME).v
$(eval $(call digest,$(ECO_NAME)/synth,$(ECO_RTL_FILES) flow/synth.tcl flow/config.mk,QUEUE_DEPTH=$(QUEUE_DEPTH) SYNTH_ADDERS=$(SYNTH_ADDERS),$(ECO_SOURCES)))
$(ECO_SYNTH): $(ECO_BUILD)/synth/inputs.sha256
	RTL_FILES="$(ECO_RTL_FILES)" OUT_DIR=$(CURDIR)/$(@D) yosys -q -c flow/synth.tcl -l $(@D)/yosys.log > /dev/null \
	  || { tail -20 $(@D)/yosys.log; exit 1; }
eco_synth: $(ECO_SYNTH)

# the changed registers and their fan-in cones in the new netlist
ECO_REGISTERS := hist.record_address[0] hist.record_address[1] hist.record_address[2] \
  hist.record_address[18] hist.record_address[19] hist.record_address[20] axil_rdata[8]
export ECO_REGISTERS
ECO_CONES := $(ECO_BUILD)/cones/cones.tcl
$(eval $(call digest,$(ECO_NAME)/cones,eco/$(ECO_NAME)/cones.tcl flow/common.tcl $(ECO_SYNTH) $(TECH_VIEWS),ECO_REGISTERS=$(ECO_REGISTERS),$(ECO_SYNTH) $(TECH_VIEWS)))
$(ECO_CONES): $(ECO_BUILD)/cones/inputs.sha256
	@mkdir -p $(@D)
	OUT_DIR=$(CURDIR)/$(@D) ECO_SYNTH=$(ECO_SYNTH) $(OPENROAD) eco/$(ECO_NAME)/cones.tcl > $(@D)/cones.log 2>&1 \
	  || { tail -20 $(@D)/cones.log; exit 1; }
	@grep '^cones:' $(@D)/cones.log

# the patch on release 1.0's final database: new cones, dead gates swept,
# new cells legalized around the locked release cells
ECO_START := $(FINAL_ODB)
CELL_LEFS := $(foreach vt,$(SYNTH_VT) $(REPAIR_VT),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
ECO_PATCH := $(ECO_BUILD)/patch/$(DESIGN_NAME).odb
$(eval $(call digest,$(ECO_NAME)/patch,eco/$(ECO_NAME)/patch.tcl eco/$(ECO_NAME)/def_routing.py $(COMMON) $(ECO_CONES) $(ECO_START),,$(ECO_CONES) $(ECO_START)))
ECO_CLEAR_FILL := $(ECO_BUILD)/patch/clear_fill.txt
$(ECO_PATCH): $(ECO_BUILD)/patch/inputs.sha256
	python3 eco/$(ECO_NAME)/def_routing.py clear --def $(BUILD)/final/$(DESIGN_NAME).def --lef $(TECH_VIEWS) \
	  --cell-lef $(CELL_LEFS) --out $(ECO_CLEAR_FILL)
	$(call openroad_stage,eco/$(ECO_NAME)/patch.tcl,$(@D)/patch.log,START_ODB=$(ECO_START) CLEAR_FILL=$(ECO_CLEAR_FILL) ECO_CONES=$(ECO_CONES) ECO_NAME=$(ECO_NAME))
	@grep '^patch:' $(@D)/patch.log

# Only the nets whose pins changed are routed. A scratch session reads the
# patched DEF with every other net turned special, so that the router keeps
# their wires as fixed shapes, and the routed nets are spliced back into the
# patched DEF. The router does not check corner spacing against special
# wires, so the result can break that rule where a routed wire meets a kept
# one (run E1), which the next stage repairs.
ECO_ROUTE_ITERATIONS := 16
ECO_ROUTED_DEF := $(ECO_BUILD)/route/$(DESIGN_NAME).def
$(eval $(call digest,$(ECO_NAME)/route,eco/$(ECO_NAME)/route.tcl eco/$(ECO_NAME)/def_routing.py flow/common.tcl $(ECO_PATCH),MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS),$(ECO_PATCH)))
$(ECO_ROUTED_DEF): $(ECO_BUILD)/route/inputs.sha256
	python3 eco/$(ECO_NAME)/def_routing.py hold --def $(ECO_BUILD)/patch/$(DESIGN_NAME).def \
	  --nets $(ECO_BUILD)/patch/routed_nets.txt --lef $(TECH_VIEWS) --out $(@D)/held.def
	OUT_DIR=$(CURDIR)/$(@D) HELD_DEF=$(CURDIR)/$(@D)/held.def ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) $(OPENROAD) eco/$(ECO_NAME)/route.tcl > $(@D)/route.log 2>&1 \
	  || { tail -20 $(@D)/route.log; exit 1; }
	python3 eco/$(ECO_NAME)/def_routing.py splice --def $(ECO_BUILD)/patch/$(DESIGN_NAME).def \
	  --routed $(@D)/routed.def --out $@

# A routed line end can stop 2 nm short of a kept one on the next track,
# which breaks corner spacing (run E1). The router's checker lists those
# corners on the spliced DEF, and each routed end is run on 9 nm past the
# kept one, so that the two lie side by side at the normal spacing (run E2).
ECO_REPAIRED_DEF := $(ECO_BUILD)/corners/$(DESIGN_NAME).def
$(eval $(call digest,$(ECO_NAME)/corners,eco/$(ECO_NAME)/markers.tcl eco/$(ECO_NAME)/line_ends.py eco/$(ECO_NAME)/def_routing.py flow/common.tcl $(ECO_ROUTED_DEF),,$(ECO_ROUTED_DEF)))
$(ECO_REPAIRED_DEF): $(ECO_BUILD)/corners/inputs.sha256
	OUT_DIR=$(CURDIR)/$(@D) MARKER_DEF=$(CURDIR)/$(ECO_ROUTED_DEF) $(OPENROAD) eco/$(ECO_NAME)/markers.tcl > $(@D)/markers.log 2>&1 \
	  || { tail -20 $(@D)/markers.log; exit 1; }
	python3 eco/$(ECO_NAME)/line_ends.py --def $(ECO_ROUTED_DEF) --nets $(ECO_BUILD)/patch/routed_nets.txt \
	  --markers $(@D)/markers.rpt --lef $(TECH_VIEWS) --out $@ > $(@D)/line_ends.log || { cat $(@D)/line_ends.log; exit 1; }
	@tail -1 $(@D)/line_ends.log

# the ECO database from the repaired DEF
ECO_ODB_SIZE_BINS := $(ECO_BUILD)/eco/$(DESIGN_NAME).odb
$(eval $(call digest,$(ECO_NAME)/eco,eco/$(ECO_NAME)/load.tcl $(COMMON) $(ECO_REPAIRED_DEF),,$(ECO_REPAIRED_DEF)))
$(ECO_ODB_SIZE_BINS): $(ECO_BUILD)/eco/inputs.sha256
	$(call openroad_stage,eco/$(ECO_NAME)/load.tcl,$(@D)/load.log,ROUTED_DEF=$(ECO_REPAIRED_DEF))

# fill, final database, GDS and hand-off views of the ECO design
ECO_FINAL := $(ECO_BUILD)/final/$(DESIGN_NAME).odb
$(eval $(call digest,$(ECO_NAME)/final,flow/finish.tcl eco/$(ECO_NAME)/report.tcl scripts/grid_tracks.tcl scripts/clock_report.tcl $(COMMON) $(ECO_ODB_SIZE_BINS),,$(ECO_ODB_SIZE_BINS)))
$(ECO_FINAL): $(ECO_BUILD)/final/inputs.sha256
	$(call openroad_stage,flow/finish.tcl,$(@D)/finish.log,ECO_ODB=$(ECO_ODB_SIZE_BINS))
	REPORT_ODB=$(FINAL_ODB) REPORT_OUT=$(CURDIR)/$(@D)/before $(OPENROAD) eco/$(ECO_NAME)/report.tcl > $(@D)/report_before.log 2>&1 \
	  || { tail -20 $(@D)/report_before.log; exit 1; }
	REPORT_ODB=$(CURDIR)/$@ REPORT_OUT=$(CURDIR)/$(@D)/after $(OPENROAD) eco/$(ECO_NAME)/report.tcl > $(@D)/report_after.log 2>&1 \
	  || { tail -20 $(@D)/report_after.log; exit 1; }
	@grep -h -A6 'group core_clk' $(@D)/before.groups.rpt $(@D)/after.groups.rpt | grep -E 'MET|VIOLATED'

ECO_GDS := $(ECO_BUILD)/final/$(DESIGN_NAME).gds
$(eval $(call digest,$(ECO_NAME)/gds,flow/gds.py $(ECO_FINAL) $(TECH_VIEWS),,$(ECO_FINAL)))
$(ECO_GDS): $(ECO_BUILD)/gds/inputs.sha256
	klayout -b -r flow/gds.py -rd def_file=$(ECO_BUILD)/final/$(DESIGN_NAME).def -rd tech=$(BUILD)/tech/asap7_m7.lyt \
	  -rd gds_dir=$(PLATFORM_DIR)/gds -rd vts="$(SYNTH_VT) $(REPAIR_VT)" -rd out=$@ > $(ECO_BUILD)/gds/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/gds/gds.log; exit 1; }

ECO_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/views/$(DESIGN_NAME)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(ECO_BUILD)/views/$(DESIGN_NAME)_$(mode).sdc) \
  $(foreach kind,odb v spef gds,$(ECO_BUILD)/views/$(DESIGN_NAME).$(kind))
$(eval $(call digest,$(ECO_NAME)/views,flow/views.tcl flow/common.tcl constraints/bseg_func.sdc constraints/bseg_shift.sdc $(ECO_FINAL),,$(ECO_FINAL)))
$(ECO_BUILD)/views/$(DESIGN_NAME)_%.lib: $(ECO_BUILD)/views/inputs.sha256
	@mkdir -p $(@D)
	OUT_DIR=$(CURDIR)/$(@D) FINAL_ODB=$(ECO_FINAL) VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }
$(ECO_BUILD)/views/$(DESIGN_NAME)_%.sdc: $(ECO_BUILD)/views/inputs.sha256
	@mkdir -p $(@D)
	OUT_DIR=$(CURDIR)/$(@D) FINAL_ODB=$(ECO_FINAL) VIEW_MODE=$* $(OPENROAD) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }
$(ECO_BUILD)/views/$(DESIGN_NAME).%: $(ECO_FINAL) $(ECO_GDS)
	@mkdir -p $(@D)
	cp $(ECO_BUILD)/final/$(@F) $@
eco_views: $(ECO_VIEWS)

# continuous integration: the design checks beside the flow to placement with
# its floorplan targets and the grade's flow to global placement, then the
# early sign-off of both placed databases
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 4
ci:
	$(MAKE) -j 4 ci_checks ci_size_bins place ci_grade
	signoff run signoff/bseg.toml -D build=$(BUILD) --early $(PLACE_ODB) -j $(THREADS)
	signoff run signoff/bseg_$(GRADE_NAME).toml -D build=$(GRADE_BUILD) --early $(GRADE_BUILD)/place/global.odb -j $(THREADS)
	$(GRADE_MAKE) check_global REFERENCE_ODB=$(PLACE_ODB)

ci_grade:
	$(GRADE_MAKE) global_place

ci_checks:
	signoff run signoff/bseg.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out build/signoff/ci
	python3 scripts/reset_x_check.py
	python3 scripts/reset_x_check.py --self-test

# the patched design of the ECO: lock, design and bench
ci_size_bins: $(ECO_SOURCES)
	signoff run signoff/bseg_size_bins.toml -D build=$(BUILD) --only lock,design,bench -j $(CI_JOBS) --out build/signoff/ci_size_bins

# floorplan picture for the README, from the final DEF of release 1.1
picture: $(ECO_FINAL)
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(ECO_BUILD)/final/$(DESIGN_NAME).def \
	  -rd tech=$(BUILD)/tech/asap7_m7.lyt -rd out=doc/bseg_layout.png -rd width=800 \
	  > $(ECO_BUILD)/final/picture.log 2>&1 || { tail -20 $(ECO_BUILD)/final/picture.log; exit 1; }

# own checks on the final netlist, database and GDS
verify_netlist: verify_reset_x verify_scan verify_slvt

verify_reset_x: $(FINAL_ODB)
	python3 scripts/reset_x_check.py --netlist $(BUILD)/final/$(DESIGN_NAME).v --work build/verif/reset_x_$(notdir $(BUILD))

verify_scan: $(FINAL_ODB)
	python3 scripts/scan_shift_check.py $(BUILD)/final/$(DESIGN_NAME).v --work build/verif/scan_shift_$(notdir $(BUILD))

verify_slvt: $(FINAL_ODB)
	SLVT_SHARE_DB=$(FINAL_ODB) $(OPENROAD) scripts/slvt_share.tcl

verify_gds: $(GDS)
	$(PYTHON_EXE) scripts/gds_layer_audit.py $(GDS)

# proofs on SymbiYosys: the lane and collector handshakes, then the histogram
# pending-carry count of each histogram in layers, each task assuming only the
# layers below it and the read spacing that a task of its own proves. Tasks
# bound_* repeat the layers with the tight weights of the two-carry bound.
# formal/histogram_tasks.py writes the histogram tasks' file. sby exits
# non-zero on a failed, undecided or timed-out task, and that fails the
# target. Each deliberately false twin must fail with a counterexample (sby
# status 2). The tasks are independent, so make -j runs them side by side.
FORMAL_DIR ?= build/formal
HISTOGRAM_SBY := $(FORMAL_DIR)/histogram_carry.sby
LANE_TASKS := wait_count state_capture
HISTOGRAM_TASKS := $(shell python3 formal/histogram_tasks.py --list proofs)
FALSE_TASKS := false_ring $(shell python3 formal/histogram_tasks.py --list false)
sby_file = $(if $(filter $(1),$(LANE_TASKS) false_ring),lane_collector.sby,$(abspath $(HISTOGRAM_SBY)))
formal: $(addprefix formal-proof-,$(LANE_TASKS) $(HISTOGRAM_TASKS)) $(addprefix formal-false-,$(FALSE_TASKS))
$(HISTOGRAM_SBY): FORCE
	@mkdir -p $(@D)
	python3 formal/histogram_tasks.py > $@
formal-proof-%: $(HISTOGRAM_SBY)
	@cd formal && sby -f -d $(abspath $(FORMAL_DIR))/$* $(call sby_file,$*) $* > $(abspath $(FORMAL_DIR))/$*.log 2>&1; \
	  status=$$?; grep -h 'DONE\|Elapsed clock' $(abspath $(FORMAL_DIR))/$*.log | sed 's/^SBY *[0-9:]* //'; \
	  [ $$status -eq 0 ] || { echo "$*: sby status $$status, a proof was expected"; exit 1; }
formal-false-%: $(HISTOGRAM_SBY)
	@cd formal && sby -f -d $(abspath $(FORMAL_DIR))/$* $(call sby_file,$*) $* > $(abspath $(FORMAL_DIR))/$*.log 2>&1; \
	  status=$$?; grep -h 'DONE\|failed assertion' $(abspath $(FORMAL_DIR))/$*.log | sed 's/^SBY *[0-9:]* //'; \
	  [ $$status -eq 2 ] || { echo "$*: sby status $$status, a counterexample was expected"; exit 1; }

# the histogram proofs and their false twins again on the patched RTL of the
# ECO, whose change the proofs leave free
FORMAL_ECO_DIR ?= build/formal_$(ECO_NAME)
ECO_HISTOGRAM_SBY := $(FORMAL_ECO_DIR)/histogram_carry.sby
formal_$(ECO_NAME): $(addprefix formal-eco-proof-,$(HISTOGRAM_TASKS)) $(addprefix formal-eco-false-,$(filter-out false_ring,$(FALSE_TASKS)))
$(ECO_HISTOGRAM_SBY): $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	python3 formal/histogram_tasks.py --rtl $(abspath $(ECO_SRC)/rtl) > $@
formal-eco-proof-%: $(ECO_HISTOGRAM_SBY)
	@cd formal && sby -f -d $(abspath $(FORMAL_ECO_DIR))/$* $(abspath $(ECO_HISTOGRAM_SBY)) $* > $(abspath $(FORMAL_ECO_DIR))/$*.log 2>&1; \
	  status=$$?; grep -h 'DONE\|Elapsed clock' $(abspath $(FORMAL_ECO_DIR))/$*.log | sed 's/^SBY *[0-9:]* //'; \
	  [ $$status -eq 0 ] || { echo "$*: sby status $$status, a proof was expected"; exit 1; }
formal-eco-false-%: $(ECO_HISTOGRAM_SBY)
	@cd formal && sby -f -d $(abspath $(FORMAL_ECO_DIR))/$* $(abspath $(ECO_HISTOGRAM_SBY)) $* > $(abspath $(FORMAL_ECO_DIR))/$*.log 2>&1; \
	  status=$$?; grep -h 'DONE\|failed assertion' $(abspath $(FORMAL_ECO_DIR))/$*.log | sed 's/^SBY *[0-9:]* //'; \
	  [ $$status -eq 2 ] || { echo "$*: sby status $$status, a counterexample was expected"; exit 1; }

# the 1 GHz grade: its flow, own checks and proofs run as make GRADE=1ghz in
# its own build folder, against release 1.1's final database
GRADE_NAME := 1ghz
GRADE_MAKE := $(MAKE) GRADE=$(GRADE_NAME) THREADS=$(THREADS)
GRADE_BUILD := build/$(GRADE_NAME)
grade_views:
	$(GRADE_MAKE) views

ifneq ($(GRADE),)
# The outline, keep-out, pins and M7 straps are held to the release's, and
# the utilization of the grade's own netlist is only reported.
check_global: $(GLOBAL_ODB)
	CHECK_ODB=$(GLOBAL_ODB) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/place/check_global.log 2>&1 \
	  || { grep -v '^\[WARNING STA-1' $(BUILD)/place/check_global.log; exit 1; }
	@grep -E '^(NOTE|PASS|FAIL)' $(BUILD)/place/check_global.log

check_final: $(FINAL_ODB)
	CHECK_ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/final/check_floorplan.log 2>&1 \
	  || { grep -v '^\[WARNING STA-1' $(BUILD)/final/check_floorplan.log; exit 1; }
	@grep -E '^(NOTE|PASS|FAIL)' $(BUILD)/final/check_floorplan.log

# slew at every clock-tree pin, one session for each corner and mode
SLEW_CORNERS := SS TT FF
verify_clock_slew: $(FINAL_ODB)
	@status=0; for corner in $(SLEW_CORNERS); do for mode in func shift; do \
	  sdc=$$(if [ $$mode = func ]; then echo $(FUNC_SDC); else echo $(SHIFT_SDC); fi); \
	  SLEW_DB=$(FINAL_ODB) SLEW_SPEF=$(BUILD)/final/$(DESIGN_NAME).spef SLEW_CORNER=$$corner SLEW_MODE=$$mode \
	  SLEW_SDC=$$sdc SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) SLEW_OUT=$(BUILD)/final/clock_slew_$${corner}_$$mode.txt \
	  $(OPENROAD) scripts/clock_slew.tcl > $(BUILD)/final/clock_slew_$${corner}_$$mode.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/final/clock_slew_$${corner}_$$mode.txt 2>/dev/null || { echo "FAIL clock slew $$corner $$mode: no report"; status=1; }; \
	done; done; exit $$status

verify_grade: check_floorplan check_final verify_netlist verify_gds verify_clock_slew
	@cat $(BUILD)/final/grid_tracks.txt

# the histogram proofs and their false twins on the grade's RTL
FORMAL_GRADE_DIR ?= $(BUILD)/formal
GRADE_HISTOGRAM_SBY := $(FORMAL_GRADE_DIR)/histogram_carry.sby
formal_grade: $(addprefix formal-grade-proof-,$(HISTOGRAM_TASKS)) $(addprefix formal-grade-false-,$(filter-out false_ring,$(FALSE_TASKS)))
$(GRADE_HISTOGRAM_SBY): $(GRADE_SOURCES) FORCE
	@mkdir -p $(@D)
	python3 formal/histogram_tasks.py --rtl $(abspath $(GRADE_SRC)/rtl) > $@
formal-grade-proof-%: $(GRADE_HISTOGRAM_SBY)
	@cd formal && sby -f -d $(abspath $(FORMAL_GRADE_DIR))/$* $(abspath $(GRADE_HISTOGRAM_SBY)) $* > $(abspath $(FORMAL_GRADE_DIR))/$*.log 2>&1; \
	  status=$$?; grep -h 'DONE\|Elapsed clock' $(abspath $(FORMAL_GRADE_DIR))/$*.log | sed 's/^SBY *[0-9:]* //'; \
	  [ $$status -eq 0 ] || { echo "$*: sby status $$status, a proof was expected"; exit 1; }
formal-grade-false-%: $(GRADE_HISTOGRAM_SBY)
	@cd formal && sby -f -d $(abspath $(FORMAL_GRADE_DIR))/$* $(abspath $(GRADE_HISTOGRAM_SBY)) $* > $(abspath $(FORMAL_GRADE_DIR))/$*.log 2>&1; \
	  status=$$?; grep -h 'DONE\|failed assertion' $(abspath $(FORMAL_GRADE_DIR))/$*.log | sed 's/^SBY *[0-9:]* //'; \
	  [ $$status -eq 2 ] || { echo "$*: sby status $$status, a counterexample was expected"; exit 1; }
endif

# Every DRC run of sign-off checks a draw of a fifth of the die's windows.
# Further draws on the grade's final database run side by side, each must
# pass, and their union with the whole run's draw is listed by window.
DRC_SEEDS ?= 2 3 4 5 6 7 8 9 10 11 12 13
DRC_JOBS ?= 1
drc_draws:
	@status=0; for seed in $(DRC_SEEDS); do \
	  signoff run signoff/bseg_$(GRADE_NAME).toml -D build=$(GRADE_BUILD) --only drc --seed $$seed -j $(DRC_JOBS) \
	    --out $(GRADE_SIGNOFF_OUT)_drc_$$seed > $(GRADE_SIGNOFF_OUT)_drc_$$seed.log 2>&1 & \
	done; wait; \
	for seed in $(DRC_SEEDS); do \
	  grep -q '^PASS  drc' $(GRADE_SIGNOFF_OUT)_drc_$$seed.log || { echo "draw $$seed:"; tail -5 $(GRADE_SIGNOFF_OUT)_drc_$$seed.log; status=1; }; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py --out $(GRADE_SIGNOFF_OUT)_drc_windows.txt \
	  $(GRADE_SIGNOFF_OUT)/drc $(foreach seed,$(DRC_SEEDS),$(GRADE_SIGNOFF_OUT)_drc_$(seed)/drc) || status=1; \
	exit $$status

# whole sign-off from a clean build: the command with every check on the two
# releases and the grade, then the project's own checks. Anything short of
# SIGNOFF PASS fails the target, except that the grade may end SIGNOFF OPEN
# while its setup row is the only row of signoff/pending. RECORD=--record
# renews runs/signoff.csv after a change that moves the figures.
RECORD ?=
SIGNOFF_OUT = build/signoff/$(notdir $(BUILD))
GRADE_SIGNOFF_OUT = build/signoff/$(GRADE_NAME)
GRADE_SETUP_ROW := bseg_$(GRADE_NAME):slack:setup/func/SS
# The releases and the grade build side by side, each stage on THREADS, and
# are judged side by side, each on a third of the threads, while the own
# checks and the proofs run beside them.
SIGNOFF_JOBS = $(shell echo $$(( ($(THREADS) + 2) / 3 )))
signoff_builds:
	$(MAKE) -j 2 views eco_views grade_views

signoff: signoff_builds
	@mkdir -p build/signoff; status=0; \
	signoff run signoff/bseg.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(RECORD) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 & \
	release=$$!; \
	signoff run signoff/bseg_size_bins.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(RECORD) --out $(SIGNOFF_OUT)_$(ECO_NAME) \
	  > $(SIGNOFF_OUT)_$(ECO_NAME).log 2>&1 & \
	eco=$$!; \
	signoff run signoff/bseg_$(GRADE_NAME).toml -D build=$(GRADE_BUILD) -j $(SIGNOFF_JOBS) $(RECORD) --out $(GRADE_SIGNOFF_OUT) \
	  > $(GRADE_SIGNOFF_OUT).log 2>&1 & \
	grade=$$!; \
	$(GRADE_MAKE) -k -j $(SIGNOFF_JOBS) verify_grade formal_grade > $(GRADE_SIGNOFF_OUT)_checks.log 2>&1 & \
	grade_checks=$$!; \
	$(MAKE) -k -j $(SIGNOFF_JOBS) check_floorplan verify_netlist verify_gds verify_size_bins formal || status=1; \
	wait $$grade_checks || status=1; \
	cat $(GRADE_SIGNOFF_OUT)_checks.log; \
	wait $$release; wait $$eco; wait $$grade; \
	$(MAKE) scan_en_paths || status=1; \
	for log in $(SIGNOFF_OUT).log $(SIGNOFF_OUT)_$(ECO_NAME).log $(GRADE_SIGNOFF_OUT).log; do \
	  grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|^ +fail' $$log; \
	done; \
	for log in $(SIGNOFF_OUT).log $(SIGNOFF_OUT)_$(ECO_NAME).log; do \
	  grep -q '^SIGNOFF PASS' $$log || status=1; \
	done; \
	rows=$$(grep -cv '^[[:space:]]*$$' signoff/pending); \
	if grep -q '^SIGNOFF PASS' $(GRADE_SIGNOFF_OUT).log; then :; \
	elif grep -q '^SIGNOFF OPEN' $(GRADE_SIGNOFF_OUT).log && [ "$$rows" -eq 1 ] \
	  && grep -q '^$(GRADE_SETUP_ROW)[[:space:]]' signoff/pending; then \
	  echo "bseg_$(GRADE_NAME): open on its setup row alone"; \
	else status=1; fi; \
	exit $$status

# own checks on the ECO's final database, netlist and GDS
verify_size_bins: $(ECO_FINAL) $(ECO_GDS)
	CHECK_ODB=$(ECO_FINAL) $(OPENROAD) scripts/check_floorplan.tcl > $(ECO_BUILD)/final/check_floorplan.log 2>&1 \
	  || { grep -v '^\[WARNING STA-1' $(ECO_BUILD)/final/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(ECO_BUILD)/final/check_floorplan.log
	python3 scripts/reset_x_check.py --netlist $(ECO_BUILD)/final/$(DESIGN_NAME).v --work build/verif/reset_x_$(ECO_NAME)
	python3 scripts/scan_shift_check.py $(ECO_BUILD)/final/$(DESIGN_NAME).v --work build/verif/scan_shift_$(ECO_NAME)
	SLVT_SHARE_DB=$(ECO_FINAL) $(OPENROAD) scripts/slvt_share.tcl
	@cat $(ECO_BUILD)/final/grid_tracks.txt
	$(PYTHON_EXE) scripts/gds_layer_audit.py $(ECO_GDS)

# worst paths by class and port group on the final database, with the
# parasitics and effective constraints of the sign-off run
paths: $(FINAL_ODB)
	for corner in SS FF; do \
	  PATH_DB=$(FINAL_ODB) PATH_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	  PATH_SDC=$(SIGNOFF_OUT)/timing/func/$$corner/effective.sdc PATH_CORNER=$$corner \
	  PATH_OUT=$(SIGNOFF_OUT)/paths_$$corner.txt $(OPENROAD) scripts/path_report.tcl \
	  > $(SIGNOFF_OUT)/paths_$$corner.log 2>&1 || { tail -20 $(SIGNOFF_OUT)/paths_$$corner.log; exit 1; }; \
	done

# scan_en to every SE pin and clock-gate test enable of both releases, setup
# at SS and hold at FF in the shift mode, on the sign-off runs' parasitics
scan_en_paths:
	@status=0; for design in $(notdir $(BUILD)):$(FINAL_ODB) $(notdir $(BUILD))_$(ECO_NAME):$(ECO_FINAL); do \
	  out=build/signoff/$${design%%:*}; for corner in SS FF; do \
	    SCAN_EN_DB=$${design#*:} SCAN_EN_SPEF=$$out/parasitics/$$corner.spef \
	    SCAN_EN_SDC=$$out/timing/shift/$$corner/effective.sdc SCAN_EN_CORNER=$$corner \
	    SCAN_EN_OUT=$$out/scan_en_$$corner.txt $(OPENROAD) scripts/scan_en_paths.tcl > $$out/scan_en_$$corner.log 2>&1 || status=1; \
	    echo "$${design%%:*}: $$(tail -1 $$out/scan_en_$$corner.txt 2>/dev/null || echo "FAIL scan_en $$corner: no report")"; \
	  done; done; exit $$status

clean:
	rm -rf $(BUILD)
