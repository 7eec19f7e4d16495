# SATURATION ECO ON THE ROUTED SLICE
# The patched RTL (eco/eco.mk) is synthesized with the base script, the
# change is copied into the routed slice database by scripts/eco_patch.py and
# flow/reduce_slice/eco.tcl, and the stock flow's final report and GDS merge
# run on the result as the flow variant "sat". Nothing of the base build is
# written.
SAT_BUILD := $(FLOW_BUILD)/reduce_slice_sat
SAT_RESULTS := $(FLOW_BUILD)/reduce_slice/results/asap7/reduce_slice/sat
SLICE_RESULTS := $(call FLOW_RESULTS,reduce_slice)
SAT_LIBERTY := $(FLOW_LIBS)/asap7sc7p5t_*_SS_nldm_*.lib* $(FLOW_LIBS)/fakeram_256x64.lib $(FLOW_LIBS)/fakeregfile_128x64.lib

.PHONY: synth-reduce_slice_sat eco-reduce_slice views-reduce_slice_sat

synth-reduce_slice_sat: $(SAT_BUILD)/synth.v

$(SAT_BUILD)/synth.v: $(ECO_SRC)/applied $(call GRADE_SDC,reduce_slice) tools/synth.tcl
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl reduce_slice $(@D) $(ECO_SRC)/rtl $(call GRADE_SDC,reduce_slice) "$(SYNTH_VTS)" > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h "FLOW-040" $(@D)/synth.log

$(SAT_BUILD)/eco_edits.tcl: $(SAT_BUILD)/synth.v $(SLICE_RESULTS)/6_final.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --liberty $(SAT_LIBERTY) --base $(SLICE_RESULTS)/6_final.v \
	  --patched $(SAT_BUILD)/synth.v --replace u_accumulate.lane_sum=u_accumulate.lane_result \
	  --out $@ --report $(SAT_BUILD)/eco_patch.txt

eco-reduce_slice: $(SAT_BUILD)/eco_edits.tcl flow/reduce_slice/eco.tcl
	mkdir -p $(SAT_RESULTS)
	cp $(SLICE_RESULTS)/6_1_fill.odb $(SAT_RESULTS)/eco_start.odb
	cp $(SLICE_RESULTS)/6_1_fill.sdc $(SAT_RESULTS)/eco_start.sdc
	$(call FLOW_ORFS,reduce_slice) FLOW_VARIANT=sat ECO_EDITS=$(abspath $(SAT_BUILD)/eco_edits.tcl) \
	  RUN_SCRIPT=$(abspath flow/reduce_slice/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run > $(SAT_BUILD)/eco.log 2>&1 \
	  || { tail -20 $(SAT_BUILD)/eco.log; exit 1; }
	$(call FLOW_ORFS,reduce_slice) FLOW_VARIANT=sat do-6_report do-gds > $(SAT_BUILD)/final.log 2>&1 \
	  || { tail -20 $(SAT_BUILD)/final.log; exit 1; }
	cp $(SAT_RESULTS)/6_final.def $(SAT_BUILD)/final.def
	cp $(SAT_RESULTS)/6_final.gds $(SAT_BUILD)/final.gds
	cp $(SAT_RESULTS)/6_final.v $(SAT_BUILD)/final.v
	grep -h "FLW-030[16]" $(SAT_BUILD)/eco.log

# Views of the patched slice, as for the base slice (tools/levels.mk)
views-reduce_slice_sat: $(SAT_RESULTS)/6_final.odb $(call GRADE_SDC,reduce_slice) flow/common/views.tcl
	mkdir -p $(SAT_BUILD)/views
	grep -v set_driving_cell $(call GRADE_SDC,reduce_slice) > $(SAT_BUILD)/views/reduce_slice_views.sdc
	for corner in $(LEVEL_VIEW_CORNERS); do \
	  VIEW_LEVEL=reduce_slice VIEW_CORNER=$$corner VIEW_MACROS="$(LEVEL_VIEW_MACROS_reduce_slice)" \
	  VIEW_ODB=$(SAT_RESULTS)/6_final.odb VIEW_SPEF=$(SAT_RESULTS)/6_final.spef \
	  VIEW_SDC=$(SAT_BUILD)/views/reduce_slice_views.sdc VIEW_DIR=$(SAT_BUILD)/views \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit -no_splash flow/common/views.tcl > $(SAT_BUILD)/views/reduce_slice_$$corner.log 2>&1 \
	  || { tail -5 $(SAT_BUILD)/views/reduce_slice_$$corner.log; exit 1; }; \
	done

# TOP OF THE SATURATING REVISION
# The base top's own layout, merged with the patched slice's GDS in place of
# the base slice's. Its DEF and netlist are the base top's.
TOP_SAT_BUILD := $(FLOW_BUILD)/reduce_top_sat
TOP_SAT_RESULTS := $(FLOW_BUILD)/reduce_top/results/asap7/reduce_top/sat

.PHONY: gds-reduce_top_sat

gds-reduce_top_sat:
	test -f $(SAT_BUILD)/final.gds
	test -f $(TOP_RESULTS)/6_final.def
	mkdir -p $(TOP_SAT_RESULTS) $(TOP_SAT_BUILD) $(FLOW_BUILD)/reduce_top/logs/asap7/reduce_top/sat
	cp $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_SAT_RESULTS)/
	$(call FLOW_ORFS,reduce_top) FLOW_VARIANT=sat \
	  ADDITIONAL_GDS="$(abspath $(FLOW_BUILD)/reduce_frontend/final.gds) $(abspath $(SAT_BUILD)/final.gds)" \
	  do-gds > $(TOP_SAT_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_SAT_BUILD)/gds.log; exit 1; }
	cp $(TOP_SAT_RESULTS)/6_final.gds $(TOP_SAT_RESULTS)/6_final.def $(TOP_SAT_BUILD)/
	mv $(TOP_SAT_BUILD)/6_final.gds $(TOP_SAT_BUILD)/final.gds
	mv $(TOP_SAT_BUILD)/6_final.def $(TOP_SAT_BUILD)/final.def

# CHECKS OF THE SATURATING HIERARCHY
# The project's own checks read each level's build by a fixed layout, so the
# saturating hierarchy gets a folder of links: the base top and front end,
# and the patched slice's results and netlist under the base slice's names.
SAT_FLOW := $(BUILD)/flow_sat$(GRADE_TAG)

.PHONY: sat-flow scan-shift-sat x-check-sat flat-timing-sat

sat-flow:
	test -f $(SAT_RESULTS)/6_final.odb
	rm -rf $(SAT_FLOW)
	mkdir -p $(SAT_FLOW)/reduce_slice/results/asap7/reduce_slice $(SAT_FLOW)/reduce_slice/reports/asap7/reduce_slice
	ln -s $(abspath $(FLOW_BUILD)/reduce_top) $(SAT_FLOW)/reduce_top
	ln -s $(abspath $(FLOW_BUILD)/reduce_frontend) $(SAT_FLOW)/reduce_frontend
	ln -s $(abspath $(SAT_RESULTS)) $(SAT_FLOW)/reduce_slice/results/asap7/reduce_slice/base
	ln -s $(abspath $(FLOW_BUILD)/reduce_slice/reports/asap7/reduce_slice/base) $(SAT_FLOW)/reduce_slice/reports/asap7/reduce_slice/base
	ln -s $(abspath $(SAT_BUILD)/final.v) $(SAT_FLOW)/reduce_slice/final.v
	ln -s $(abspath $(SAT_BUILD)/views) $(SAT_FLOW)/reduce_slice/views

scan-shift-sat: sat-flow
	$(MAKE) --no-print-directory scan-shift SCAN_FLOW=$(SAT_FLOW) SCAN_BUILD=$(BUILD)/scan_sat$(GRADE_TAG)

x-check-sat: eco-sources
	$(MAKE) --no-print-directory x-check X_SOURCE=$(ECO_SRC)/rtl SCAN_BUILD=$(BUILD)/scan_sat$(GRADE_TAG)

flat-timing-sat: sat-flow
	$(MAKE) --no-print-directory flat-timing FLOW_BUILD=$(SAT_FLOW) FLAT_BUILD=$(BUILD)/flat_sat$(GRADE_TAG)

views-sat: sat-flow

# The SLVT share of the patched slice, from its final DEF
check-slvt-sat:
	mkdir -p $(BUILD)/checks_sat$(GRADE_TAG)/reduce_slice
	cp $(SAT_BUILD)/final.def $(BUILD)/checks_sat$(GRADE_TAG)/reduce_slice/placed.def
	$(MAKE) --no-print-directory check-slvt-reduce_slice CHECK_BUILD=$(BUILD)/checks_sat$(GRADE_TAG) CHECK_LOGS=$(BUILD)/checks_sat$(GRADE_TAG)
