FLAT_BUILD ?= $(BUILD)/flat$(GRADE_TAG)
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

.PHONY: flat-timing

# FLAT TIMING
# Every level's final netlist and SPEF in one laypnr session for each mode
# and corner, each slice copy annotated by its instance path. A missing input
# or a failed session fails the target.
flat-timing:
	mkdir -p $(FLAT_BUILD)
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    FLAT_FLOW=$(FLOW_BUILD) FLAT_SDC=constraints/reduce_top$$([ $$mode = shift ] || echo "$(GRADE_TAG)")_$$mode.sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_BUILD)/$${mode}_$$corner.rpt \
	      timeout 900 $(LAYPNR) -threads $(FLOW_THREADS) -exit -no_splash scripts/flat_timing.tcl > $(FLAT_BUILD)/$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(FLAT_BUILD)/$${mode}_$$corner.log; exit 1; }; \
	    grep -q "^hold tns" $(FLAT_BUILD)/$${mode}_$$corner.rpt || { echo "no slack in $(FLAT_BUILD)/$${mode}_$$corner.rpt"; exit 1; }; \
	  done; \
	done
	head -q -n 11 $(addprefix $(FLAT_BUILD)/,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner).rpt))) | tee $(FLAT_BUILD)/summary.txt
