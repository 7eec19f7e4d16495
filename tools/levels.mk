.PHONY: place-levels views-reduce_frontend views-reduce_slice ir-early \
  $(foreach level,reduce_frontend reduce_top,floorplan-$(level) gp-$(level) place-$(level) early-def-$(level) picture-$(level))

# LAYOUT
# The front end uses the stages of tools/flow.mk as they are. The top runs the
# same stages after the views of its partitions and the outline that follows
# from them, and draws its picture with those views.
$(eval $(call FLOW_LAYOUT_RULES,reduce_frontend))

TOP_RESULTS := $(call FLOW_RESULTS,reduce_top)
TOP_VIEWS := $(FLOW_BUILD)/reduce_frontend/views/reduce_frontend.lef $(FLOW_BUILD)/reduce_slice/views/reduce_slice.lef
TOP_DEFS = STAGE_RESULTS=$(TOP_RESULTS) $(LAYPNR) -exit -no_splash flow/common/write_defs.tcl > $(FLOW_BUILD)/reduce_top/defs.log 2>&1

$(TOP_RESULTS)/1_2_yosys.v: $(FLOW_BUILD)/reduce_top/synth.v $(call GRADE_SDC,reduce_top)
	mkdir -p $(@D)
	cp $< $@
	cp $(call GRADE_SDC,reduce_top) $(@D)/1_2_yosys.sdc

floorplan-reduce_top: $(TOP_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/reduce_top/outline.mk
	$(call FLOW_ORFS,reduce_top) do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop
	$(TOP_DEFS)

gp-reduce_top: floorplan-reduce_top
	$(call FLOW_ORFS,reduce_top) do-3_3_place_gp
	$(TOP_DEFS)

place-reduce_top: gp-reduce_top
	$(call FLOW_ORFS,reduce_top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TOP_DEFS)
	cp $(TOP_RESULTS)/3_5_place_dp.def $(FLOW_BUILD)/reduce_top/placed.def
	$(MAKE) --no-print-directory picture-reduce_top
	cat $(call FLOW_REPORTS,reduce_top)/placed.rpt

early-def-reduce_top:
	$(TOP_DEFS)
	cp $(TOP_RESULTS)/3_5_place_dp.def $(FLOW_BUILD)/reduce_top/placed.def

picture-reduce_top:
	QT_QPA_PLATFORM=offscreen PICTURE_VIEWS="$(TOP_VIEWS)" \
	  PICTURE_DEF=$(FLOW_BUILD)/reduce_top/placed.def PICTURE_PNG=$(FLOW_BUILD)/reduce_top/placed.png \
	  openroad -exit -no_splash -no_init flow/reduce_top/picture.tcl > $(FLOW_BUILD)/reduce_top/picture.log 2>&1

place-levels: place-reduce_frontend place-reduce_top

# CLOCK TREE, ROUTING AND FINISHING
# The stages of the partitions' flows (tools/flow.mk), after the views and the
# placement above. The placed database first has laypnr's crosstalk cures
# turned off (tools/top_parts.tcl). The final step merges the partitions' own
# GDS and leaves the DEF, GDS and netlist beside the build.
TOP_LOGS := $(call FLOW_LOGS,reduce_top)
TOP_REPORTS := $(call FLOW_REPORTS,reduce_top)

.PHONY: cts-reduce_top grt-reduce_top grt-check-reduce_top route-reduce_top final-reduce_top gds-reduce_top stages-reduce_top

cts-reduce_top:
	test -f $(TOP_RESULTS)/3_place.odb
	PARTS_ODB=$(TOP_RESULTS)/3_place.odb $(LAYPNR) -exit -no_splash tools/top_parts.tcl > $(FLOW_BUILD)/reduce_top/parts.log 2>&1
	$(call FLOW_ORFS,reduce_top) do-4_1_cts do-4_cts
	@$(MAKE) --no-print-directory stages-reduce_top

grt-reduce_top:
	test -f $(TOP_RESULTS)/4_cts.odb
	$(call FLOW_ORFS,reduce_top) do-5_1_grt
	@$(MAKE) --no-print-directory stages-reduce_top grt-check-reduce_top

# The top's global route is not repaired (flow/reduce_top/config.mk), so its
# check takes the unrepaired estimate, which read -142.7 and -181.8 ps on two
# layouts whose tree stage met setup, where the routed and repaired top met
# setup by +11.2 ps. The bound stops a top that misses by far more.
TOP_GRT_WNS ?= -250

grt-check-reduce_top:
	@python3 tools/stage_figures.py --check-grt $(TOP_GRT_WNS) $(TOP_LOGS)

route-reduce_top:
	test -f $(TOP_RESULTS)/5_1_grt.odb
	$(call FLOW_ORFS,reduce_top) POST_DETAIL_ROUTE_TCL=$(abspath tools/routed_repair.tcl) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@$(MAKE) --no-print-directory stages-reduce_top
	@python3 tools/stage_figures.py --check-route $(TOP_LOGS)

final-reduce_top: $(FLOW_BUILD)/reduce_frontend/final.gds $(FLOW_BUILD)/reduce_slice/final.gds
	test -f $(TOP_RESULTS)/5_route.odb
	$(call FLOW_ORFS,reduce_top) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(TOP_RESULTS)/6_final.def $(FLOW_BUILD)/reduce_top/final.def
	cp $(TOP_RESULTS)/6_final.gds $(FLOW_BUILD)/reduce_top/final.gds
	cp $(TOP_RESULTS)/6_final.v $(FLOW_BUILD)/reduce_top/final.v
	@$(MAKE) --no-print-directory stages-reduce_top

gds-reduce_top:
	$(MAKE) --no-print-directory cts-reduce_top
	$(MAKE) --no-print-directory grt-reduce_top
	$(MAKE) --no-print-directory route-reduce_top
	$(MAKE) --no-print-directory final-reduce_top

stages-reduce_top:
	@python3 tools/stage_figures.py --reports $(TOP_REPORTS) $(TOP_LOGS) | tee $(FLOW_BUILD)/reduce_top/stages.txt

# CLOCK FIGURES
# Hold buffers, the spread of clock arrival over the top's own registers and
# the worst slew of the scan_en tree at SS, from one stage's database (4_cts
# on the placement estimate, 6_final with its SPEF). With
# FIGURES_MAX_HOLD_BUFFERS, FIGURES_MAX_SPREAD_PS or
# FIGURES_MAX_SCAN_EN_SLEW_PS the target fails where a bound is missed, and it
# fails on a missing report too.
FIGURES_STAGE ?= 6_final
FIGURES_RESULTS ?= $(TOP_RESULTS)
FIGURES_PARTITIONS ?= $(FLOW_BUILD)
FIGURES_OUT = $(FLOW_BUILD)/reduce_top/clock_figures_$(FIGURES_STAGE)

.PHONY: clock-figures-reduce_top
clock-figures-reduce_top:
	test -f $(FIGURES_RESULTS)/$(FIGURES_STAGE).odb
	mkdir -p $(FLOW_BUILD)/reduce_top
	rm -f $(FIGURES_OUT).rpt
	FIGURES_ODB=$(FIGURES_RESULTS)/$(FIGURES_STAGE).odb \
	  FIGURES_SPEF=$(if $(filter 6_final,$(FIGURES_STAGE)),$(FIGURES_RESULTS)/6_final.spef) \
	  FIGURES_PARTITIONS=$(FIGURES_PARTITIONS) FIGURES_SDC=$(call GRADE_SDC,reduce_top) \
	  FIGURES_MAX_HOLD_BUFFERS=$(FIGURES_MAX_HOLD_BUFFERS) FIGURES_MAX_SPREAD_PS=$(FIGURES_MAX_SPREAD_PS) \
	  FIGURES_MAX_SCAN_EN_SLEW_PS=$(FIGURES_MAX_SCAN_EN_SLEW_PS) \
	  FIGURES_REPORT=$(FIGURES_OUT).rpt \
	  $(LAYPNR) -exit -no_splash scripts/top_clock_figures.tcl > $(FIGURES_OUT).log 2>&1; \
	  status=$$?; \
	  test -s $(FIGURES_OUT).rpt || { tail -5 $(FIGURES_OUT).log; echo "no clock figures from $(FIGURES_STAGE)"; exit 1; }; \
	  cat $(FIGURES_OUT).rpt; exit $$status

# PATH CLASSES
# The top's worst setup slack at SS for each class of crossing and port, from
# the final database and SPEF with the partitions' slow views.
.PHONY: path-classes-reduce_top
path-classes-reduce_top:
	test -f $(TOP_RESULTS)/6_final.odb
	CLASSES_FLOW=$(FLOW_BUILD) CLASSES_SDC=$(call GRADE_SDC,reduce_top) CLASSES_REPORT=$(FLOW_BUILD)/reduce_top/path_classes.rpt \
	  $(LAYPNR) -threads 4 -exit -no_splash scripts/top_path_classes.tcl > $(FLOW_BUILD)/reduce_top/path_classes.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/reduce_top/path_classes.log; exit 1; }
	cat $(FLOW_BUILD)/reduce_top/path_classes.rpt

# HOLD BUFFERS
# The hold buffers of a level's final database, counted by the class of the
# endpoint that each protects, at FF with the level's SPEF. With
# HOLD_MAX_BUFFERS the target fails where the count is over it.
HOLD_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HOLD_LIBS_reduce_slice = $(HOLD_LIB_DIR)/fakeram_256x64.lib $(HOLD_LIB_DIR)/fakeregfile_128x64.lib
HOLD_LIBS_reduce_frontend = $(HOLD_LIB_DIR)/fakeram7_256x34.lib
HOLD_LIBS_reduce_top = $(HOLD_LIB_DIR)/fakeram_256x64.lib \
  $(FLOW_BUILD)/reduce_slice/views/reduce_slice_fast.lib $(FLOW_BUILD)/reduce_frontend/views/reduce_frontend_fast.lib

hold-buffers-%:
	test -f $(call FLOW_RESULTS,$*)/6_final.odb
	HOLD_ODB=$(call FLOW_RESULTS,$*)/6_final.odb HOLD_SDC=$(call FLOW_RESULTS,$*)/6_final.sdc \
	  HOLD_SPEF=$(call FLOW_RESULTS,$*)/6_final.spef HOLD_LIBS="$(HOLD_LIBS_$*)" \
	  HOLD_MAX_BUFFERS=$(HOLD_MAX_BUFFERS) HOLD_REPORT=$(FLOW_BUILD)/$*/hold_buffers.rpt \
	  $(LAYPNR) -threads 4 -exit -no_splash scripts/hold_buffers.tcl > $(FLOW_BUILD)/$*/hold_buffers.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(FLOW_BUILD)/$*/hold_buffers.log; \
	  test -s $(FLOW_BUILD)/$*/hold_buffers.rpt || { tail -5 $(FLOW_BUILD)/$*/hold_buffers.log; exit 1; }; \
	  cat $(FLOW_BUILD)/$*/hold_buffers.rpt; exit $$status

# PARTITION VIEWS
# From the routed database and its SPEF, one laypnr session a corner, each
# from an SDC without set_driving_cell, so that no view takes the slow
# clock-to-output or the port driver's delay.
LEVEL_VIEW_CORNERS := slow typical fast
LEVEL_VIEW_MACROS_reduce_slice := fakeram_256x64 fakeregfile_128x64
LEVEL_VIEW_MACROS_reduce_frontend := fakeram7_256x34

define LEVEL_VIEW_RULES
$(FLOW_BUILD)/$(1)/views/$(1).lef: $(call FLOW_RESULTS,$(1))/6_final.odb $(call GRADE_SDC,$(1)) flow/common/views.tcl
	mkdir -p $$(@D)
	grep -v set_driving_cell $(call GRADE_SDC,$(1)) > $$(@D)/$(1)_views.sdc
	for corner in $(LEVEL_VIEW_CORNERS); do \
	  VIEW_LEVEL=$(1) VIEW_CORNER=$$$$corner VIEW_MACROS="$(LEVEL_VIEW_MACROS_$(1))" \
	  VIEW_ODB=$(call FLOW_RESULTS,$(1))/6_final.odb VIEW_SPEF=$(call FLOW_RESULTS,$(1))/6_final.spef \
	  VIEW_SDC=$$(@D)/$(1)_views.sdc VIEW_DIR=$$(@D) \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit -no_splash flow/common/views.tcl > $$(@D)/$(1)_$$$$corner.log 2>&1 \
	  || { tail -5 $$(@D)/$(1)_$$$$corner.log; exit 1; }; \
	done

views-$(1): $(FLOW_BUILD)/$(1)/views/$(1).lef
endef
$(foreach level,reduce_frontend reduce_slice,$(eval $(call LEVEL_VIEW_RULES,$(level))))

# HAND-OFF VIEWS
# The routed top as chip integration takes it, for each revision: LEF, one
# Liberty model a corner (each in a laypnr session of its own, from an SDC
# without set_driving_cell), the merged GDS, the netlists, the SPEF of the
# top and of each partition for each corner, the partitions' views, and the
# SDC of each mode. The kit has one set of extraction rules, so a level's SPEF
# is the same at every corner. The saturating revision takes its partitions
# from the links of tools/eco.mk.
HANDOFF_DIR := $(BUILD)/handoff$(GRADE_TAG)

.PHONY: views views-base views-sat

views: views-base views-sat

# $(1) revision, $(2) folder of the levels' builds, $(3) merged GDS of the top
define HANDOFF_RULES
views-$(1): $(TOP_RESULTS)/6_final.odb $(3) flow/reduce_top/views.tcl
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	grep -v set_driving_cell $(call GRADE_SDC,reduce_top) > $(HANDOFF_DIR)/$(1)/reduce_top_views.sdc
	for corner in $(LEVEL_VIEW_CORNERS); do \
	  VIEW_CORNER=$$$$corner VIEW_PARTITIONS=$(2) VIEW_ODB=$(TOP_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=$(HANDOFF_DIR)/$(1)/reduce_top_views.sdc VIEW_DIR=$(HANDOFF_DIR)/$(1) \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit -no_splash flow/reduce_top/views.tcl > $(HANDOFF_DIR)/$(1)/reduce_top_$$$$corner.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/$(1)/reduce_top_$$$$corner.log; exit 1; }; \
	  cp $(TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/$(1)/reduce_top_$$$$corner.spef; \
	  for level in reduce_frontend reduce_slice; do \
	    cp $(2)/$$$$level/results/asap7/$$$$level/base/6_final.spef $(HANDOFF_DIR)/$(1)/$$$${level}_$$$$corner.spef; \
	  done; \
	done
	cp $(3) $(HANDOFF_DIR)/$(1)/reduce_top.gds
	cp $(FLOW_BUILD)/reduce_top/final.v $(HANDOFF_DIR)/$(1)/reduce_top.v
	for level in reduce_frontend reduce_slice; do \
	  cp $(2)/$$$$level/final.v $(HANDOFF_DIR)/$(1)/$$$$level.v; \
	  cp $(2)/$$$$level/views/$$$${level}_*.lib $(2)/$$$$level/views/$$$$level.lef $(HANDOFF_DIR)/$(1)/; \
	done
	cp $(call GRADE_SDC,reduce_top) constraints/reduce_top_shift.sdc $(HANDOFF_DIR)/$(1)/
	ls $(HANDOFF_DIR)/$(1)
endef
$(eval $(call HANDOFF_RULES,base,$(FLOW_BUILD),$(FLOW_BUILD)/reduce_top/final.gds))
$(eval $(call HANDOFF_RULES,sat,$(BUILD)/flow_sat$(GRADE_TAG),$(FLOW_BUILD)/reduce_top_sat/final.gds))

# AREAS
# Cells, cell area, macro area and core area of each level's synthesized,
# placed and final databases, for the freeze record.
.PHONY: level-areas
level-areas:
	for level in reduce_slice reduce_frontend reduce_top; do \
	  for stage in 1_synth 3_place 6_final; do \
	    printf '%-16s %-8s ' $$level $$stage; \
	    AREA_ODB=$(call FLOW_RESULTS,$$level)/$$stage.odb $(LAYPNR) -no_init -exit scripts/level_areas.tcl 2>&1 \
	      | grep '^AREA' || { echo "no areas from $$level $$stage"; exit 1; }; \
	  done; \
	done

# TOP OUTLINE
# The partitions' views, the buffer SRAM's LEF and the top's synthesis report
# give the sizes it follows from.
$(FLOW_BUILD)/reduce_top/outline.mk: $(TOP_VIEWS) $(FLOW_BUILD)/reduce_top/synth.v flow/reduce_top/outline.tcl
	mkdir -p $(@D)
	tclsh flow/reduce_top/outline.tcl $(TOP_VIEWS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(FLOW_BUILD)/reduce_top/synth_report.txt $@

# EARLY IR
# The top grid on the placed top, loaded with the specification's SRAM powers
# and fed from the bumps, against the top's 2.5% share of each rail.
ir-early: $(TOP_RESULTS)/3_place.odb flow/reduce_top/ir_early.tcl
	mkdir -p $(FLOW_BUILD)/reduce_top/ir_early
	IR_ODB=$(TOP_RESULTS)/3_place.odb IR_DIR=$(FLOW_BUILD)/reduce_top/ir_early IR_SHARE_PCT=2.5 \
	  $(LAYPNR) -exit -no_splash flow/reduce_top/ir_early.tcl > $(FLOW_BUILD)/reduce_top/ir_early/ir_early.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/reduce_top/ir_early/ir_early.log; exit 1; }
	cat $(FLOW_BUILD)/reduce_top/ir_early/ir_early.rpt

# FLAT TIMING
include tools/flat.mk

# CHECKS
# The floorplan, scan and SLVT checks run no tool of this folder and stand in
# scripts/checks.mk.
include scripts/checks.mk
