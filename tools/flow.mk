# GRADE_TAG (Makefile) is empty for the 1.0 GHz grade and _fast for the 1.1 GHz
# grade, which builds from the same RTL in a folder of its own with its own
# functional SDC. The shift SDCs serve both grades.
GRADE_TAG ?=
GRADE_SDC = constraints/$(1)$(GRADE_TAG)_func.sdc
SYNTH_VTS ?= LVT RVT SLVT
FLOW_BUILD ?= $(BUILD)/flow$(GRADE_TAG)
FLOW_THREADS ?= 4
LAYPNR ?= $(shell command -v laypnr)
FLOW_RTL := $(sort $(wildcard rtl/*.sv))
FLOW_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_SS_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(FLOW_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
FLOW_MACRO_LIBS = $(addprefix $(FLOW_LIBS)/,fakeram_256x64.lib fakeregfile_128x64.lib fakeram7_256x34.lib)
FLOW_PLACED_LEVELS := reduce_slice

.PHONY: ci-flow $(foreach level,$(FLOW_PLACED_LEVELS),floorplan-$(level) gp-$(level) place-$(level) early-def-$(level) picture-$(level) flow-checks-$(level))

# Results of pattern rules stay, so later targets and CI can read them.
.SECONDARY: $(foreach level,$(LEVELS),$(addprefix $(FLOW_BUILD)/$(level)/,synth.v constraints_func.rpt constraints_shift.rpt))

# SYNTHESIS
synth-%: $(FLOW_BUILD)/%/synth.v
	@cat $(FLOW_BUILD)/$*/synth_report.txt

$(FLOW_BUILD)/%/synth.v: $(FLOW_RTL) constraints/%$(GRADE_TAG)_func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl $* $(@D) rtl constraints/$*$(GRADE_TAG)_func.sdc "$(SYNTH_VTS)" > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h "FLOW-040" $(@D)/synth.log

# CONSTRAINTS
# Each mode is read in a plain timing session on the synthesized netlist. The
# top is linked flat with the partitions' netlists.
FLOW_CHECK_NETLISTS = $(abspath $(FLOW_BUILD)/$(1)/synth.v) \
  $(if $(filter reduce_top,$(1)),$(abspath $(FLOW_BUILD)/reduce_slice/synth.v $(FLOW_BUILD)/reduce_frontend/synth.v))

check-sdc-%: $(FLOW_BUILD)/%/constraints_func.rpt $(FLOW_BUILD)/%/constraints_shift.rpt
	@head -5 $^

$(FLOW_BUILD)/reduce_top/constraints_func.rpt $(FLOW_BUILD)/reduce_top/constraints_shift.rpt: $(FLOW_BUILD)/reduce_slice/synth.v $(FLOW_BUILD)/reduce_frontend/synth.v

$(FLOW_BUILD)/%/constraints_func.rpt $(FLOW_BUILD)/%/constraints_shift.rpt: $(FLOW_BUILD)/%/synth.v constraints/%$(GRADE_TAG)_func.sdc constraints/%_shift.sdc flow/common/check_constraints.tcl
	for mode in func shift; do \
	  sdc=constraints/$*_$$mode.sdc; [ $$mode = shift ] || sdc=constraints/$*$(GRADE_TAG)_func.sdc; \
	  CHECK_TOP=$* CHECK_SDC=$$sdc \
	  CHECK_NETLISTS="$(call FLOW_CHECK_NETLISTS,$*)" \
	  CHECK_REPORT=$(FLOW_BUILD)/$*/constraints_$$mode.rpt \
	  sta -no_init -exit flow/common/check_constraints.tcl > $(FLOW_BUILD)/$*/constraints_$$mode.log 2>&1 \
	  || { tail -3 $(FLOW_BUILD)/$*/constraints_$$mode.log; exit 1; }; \
	done

# LAYOUT
# The stock flow runs with laypnr in place of openroad and takes the netlist
# above as its synthesis result. The netlist and SDC are handed over by these
# rules, and ORFS is told (-o) not to rebuild them, or every call would redo
# every stage. ORFS runs its stages one at a time (-j1), also under a make
# that lays out two levels side by side, since its goals depend on each
# other's files.
FLOW_WORK = $(abspath $(FLOW_BUILD)/$(1))
FLOW_RESULTS = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
FLOW_LOGS = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base
FLOW_REPORTS = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(call FLOW_WORK,$(1)) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_BUILD)/$(1)/synth.v) \
  NUM_CORES=$(FLOW_THREADS) \
  GRADE_TAG=$(GRADE_TAG) \
  -o $(abspath $(call FLOW_RESULTS,$(1)))/1_2_yosys.v \
  -o $(abspath $(call FLOW_RESULTS,$(1)))/1_2_yosys.sdc

define FLOW_LAYOUT_RULES
$(call FLOW_RESULTS,$(1))/1_2_yosys.v: $(FLOW_BUILD)/$(1)/synth.v $(call GRADE_SDC,$(1))
	mkdir -p $$(@D)
	cp $$< $$@
	cp $(call GRADE_SDC,$(1)) $$(@D)/1_2_yosys.sdc

floorplan-$(1): $(call FLOW_RESULTS,$(1))/1_2_yosys.v
	$(call FLOW_ORFS,$(1)) do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop
	STAGE_RESULTS=$(call FLOW_RESULTS,$(1)) $(LAYPNR) -exit -no_splash flow/common/write_defs.tcl > $(FLOW_BUILD)/$(1)/defs.log 2>&1

gp-$(1): floorplan-$(1)
	$(call FLOW_ORFS,$(1)) do-3_3_place_gp
	STAGE_RESULTS=$(call FLOW_RESULTS,$(1)) $(LAYPNR) -exit -no_splash flow/common/write_defs.tcl > $(FLOW_BUILD)/$(1)/defs.log 2>&1

place-$(1): gp-$(1)
	$(call FLOW_ORFS,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	STAGE_RESULTS=$(call FLOW_RESULTS,$(1)) $(LAYPNR) -exit -no_splash flow/common/write_defs.tcl > $(FLOW_BUILD)/$(1)/defs.log 2>&1
	cp $(call FLOW_RESULTS,$(1))/3_5_place_dp.def $(FLOW_BUILD)/$(1)/placed.def
	$(MAKE) --no-print-directory picture-$(1)
	cat $(call FLOW_REPORTS,$(1))/placed.rpt

# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply, from the reports of the hooks and
# the messages of laypnr's stage logs. A missing report fails too.
flow-checks-$(1):
	@for mode in func shift; do \
	  report=$(FLOW_BUILD)/$(1)/constraints_$$$$mode.rpt; \
	  grep -qx "sdc warnings      0" $$$$report && grep -qx "setup problems    0" $$$$report \
	    || { echo "constraints: $$$$report"; exit 1; }; \
	done
	@for log in 1_synth 2_1_floorplan 3_3_place_gp; do \
	  test -s $(call FLOW_LOGS,$(1))/$$$$log.log || { echo "missing log $$$$log"; exit 1; }; \
	  ! grep -E "\[WARNING STA-[0-9]+\] .* not found" $(call FLOW_LOGS,$(1))/$$$$log.log || { echo "unmatched constraint in $$$$log"; exit 1; }; \
	done
	@! sed -n '/^Floorplan check_setup/,/^number instances/p' $(call FLOW_LOGS,$(1))/2_1_floorplan.log \
	  | grep -E "unconstrained endpoint|missing set_(input|output)_delay|unclocked" || { echo "unconstrained endpoints in the flow"; exit 1; }
	@grep -qE "^macros [1-9][0-9]*, faults 0$$$$" $(call FLOW_REPORTS,$(1))/macros.rpt || { echo "illegal macro"; exit 1; }
	@for report in supplies_floorplan supplies_placed; do \
	  grep -qx "unconnected supply pins 0" $(call FLOW_REPORTS,$(1))/$$$$report.rpt \
	    && grep -qx "grid faults 0" $(call FLOW_REPORTS,$(1))/$$$$report.rpt || { echo "supplies: $$$$report"; exit 1; }; \
	done
	@echo "flow checks passed for $(1)"

# The placed DEF that signoff run --early reads, rewritten from the database.
early-def-$(1):
	STAGE_RESULTS=$(call FLOW_RESULTS,$(1)) $(LAYPNR) -exit -no_splash flow/common/write_defs.tcl > $(FLOW_BUILD)/$(1)/defs.log 2>&1
	cp $(call FLOW_RESULTS,$(1))/3_5_place_dp.def $(FLOW_BUILD)/$(1)/placed.def

picture-$(1):
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/$(1)/placed.def PICTURE_PNG=$(FLOW_BUILD)/$(1)/placed.png \
	  openroad -exit -no_splash -no_init flow/common/save_picture.tcl > $(FLOW_BUILD)/$(1)/picture.log 2>&1
endef
$(foreach level,$(FLOW_PLACED_LEVELS),$(eval $(call FLOW_LAYOUT_RULES,$(level))))

# CLOCK TREE, ROUTING AND FINISHING
# Each target starts from the database that its stage reads, so a run can be
# taken up again at any stage. The global route must end without overflow and
# within FLOW_GRT_WNS of timing before detailed routing starts, and detailed
# routing must leave no violation. After detailed routing laypnr repairs
# setup and hold once more on extracted wires (tools/routed_repair.tcl).
FLOW_ROUTED_LEVELS := reduce_slice reduce_frontend
FLOW_GRT_WNS ?= -20

.PHONY: $(foreach level,$(FLOW_ROUTED_LEVELS),cts-$(level) grt-$(level) grt-check-$(level) route-$(level) final-$(level) gds-$(level) stages-$(level))

define FLOW_BACKEND_RULES
cts-$(1):
	test -f $(call FLOW_RESULTS,$(1))/3_place.odb
	$(call FLOW_ORFS,$(1)) do-4_1_cts do-4_cts
	@$(MAKE) --no-print-directory stages-$(1)

grt-$(1):
	test -f $(call FLOW_RESULTS,$(1))/4_cts.odb
	$(call FLOW_ORFS,$(1)) do-5_1_grt
	@$(MAKE) --no-print-directory stages-$(1) grt-check-$(1)

grt-check-$(1):
	@python3 tools/stage_figures.py --check-grt $(FLOW_GRT_WNS) $(call FLOW_LOGS,$(1))

route-$(1):
	test -f $(call FLOW_RESULTS,$(1))/5_1_grt.odb
	$(call FLOW_ORFS,$(1)) POST_DETAIL_ROUTE_TCL=$(abspath tools/routed_repair.tcl) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@$(MAKE) --no-print-directory stages-$(1)
	@python3 tools/stage_figures.py --check-route $(call FLOW_LOGS,$(1))

final-$(1):
	test -f $(call FLOW_RESULTS,$(1))/5_route.odb
	$(call FLOW_ORFS,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(call FLOW_RESULTS,$(1))/6_final.def $(FLOW_BUILD)/$(1)/final.def
	cp $(call FLOW_RESULTS,$(1))/6_final.gds $(FLOW_BUILD)/$(1)/final.gds
	cp $(call FLOW_RESULTS,$(1))/6_final.v $(FLOW_BUILD)/$(1)/final.v
	@$(MAKE) --no-print-directory stages-$(1)

gds-$(1):
	$(MAKE) --no-print-directory cts-$(1)
	$(MAKE) --no-print-directory grt-$(1)
	$(MAKE) --no-print-directory route-$(1)
	$(MAKE) --no-print-directory final-$(1)
	$(MAKE) --no-print-directory views-$(1)

stages-$(1):
	@python3 tools/stage_figures.py --reports $(call FLOW_REPORTS,$(1)) $(call FLOW_LOGS,$(1)) | tee $(FLOW_BUILD)/$(1)/stages.txt
endef
$(foreach level,$(FLOW_ROUTED_LEVELS),$(eval $(call FLOW_BACKEND_RULES,$(level))))

# EQUIVALENCE
# The RTL as gatesyn's word-level reference against the netlist of the last
# layout stage (FLOW_EQ_STAGE), with scan_en held low and the scan outputs
# taken off both sides. eqcheck refuses links and inputs in its working
# folder, so it runs in the real folder with the inputs one level below.
FLOW_EQ_STAGE ?= 3_5_place_dp
FLOW_EQ_SOURCES := rtl/reduce_pkg.sv $(filter-out rtl/reduce_pkg.sv,$(FLOW_RTL))
FLOW_COMMA := ,
FLOW_SPACE := $() $()
FLOW_EQ_LIBS = $(subst $(FLOW_SPACE),$(FLOW_COMMA) ,$(strip $(FLOW_SS_LIBS) $(FLOW_MACRO_LIBS)))

# The top keeps the partitions as boxes and has a second clock, whose
# crossings the sign-off crossing check covers instead of eqcheck's guard.
FLOW_EQ_BOXES = $(if $(filter reduce_top,$(1)),--blackbox reduce_slice --blackbox reduce_frontend)
FLOW_EQ_CLOCKS = $(if $(filter reduce_top,$(1)),['core_clk'$(FLOW_COMMA) 'ring_clk'],['core_clk'])
FLOW_EQ_GUARD = $(if $(filter reduce_top,$(1)),"control_rule: off")

eqcheck-%: $(FLOW_BUILD)/%/synth.v
	test -f $(call FLOW_RESULTS,$*)/$(FLOW_EQ_STAGE).odb
	rm -rf $(FLOW_BUILD)/$*/eq
	mkdir -p $(FLOW_BUILD)/$*/eq/in
	cp -r $(FLOW_BUILD)/$*/synth_stages $(FLOW_BUILD)/$*/eq/in/stages
	gatesyn ref --top $* $(addprefix --lib ,$(FLOW_SS_LIBS) $(FLOW_MACRO_LIBS)) $(call FLOW_EQ_BOXES,$*) \
	  --remove-port scan_out --findings $(FLOW_BUILD)/$*/eq/findings.txt \
	  -o $(FLOW_BUILD)/$*/eq/in/ref.v $(FLOW_EQ_SOURCES) > $(FLOW_BUILD)/$*/eq/ref.log 2>&1
	NETLIST_DATABASE=$(call FLOW_RESULTS,$*)/$(FLOW_EQ_STAGE).odb NETLIST_FILE=$(FLOW_BUILD)/$*/eq/in/net.v \
	  $(LAYPNR) -exit -no_splash flow/common/write_netlist.tcl > $(FLOW_BUILD)/$*/eq/netlist.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$*'" \
	  "verilog_design2_top: '$*'" \
	  "liberty_files: [$(FLOW_EQ_LIBS)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call FLOW_EQ_CLOCKS,$*)" $(call FLOW_EQ_GUARD,$*) \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "report_json: report.json" \
	  "budget_wall_s: 3600" \
	  "threads: $(FLOW_THREADS)" > $(FLOW_BUILD)/$*/eq/job.yaml
	cd "$$(realpath $(FLOW_BUILD)/$*/eq)" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status

# CONTINUOUS INTEGRATION
ci-flow:
	$(MAKE) --no-print-directory synth-reduce_slice check-sdc-reduce_slice
	$(MAKE) --no-print-directory gp-reduce_slice
	$(MAKE) --no-print-directory flow-checks-reduce_slice
	$(MAKE) --no-print-directory eqcheck-reduce_slice FLOW_EQ_STAGE=3_3_place_gp
