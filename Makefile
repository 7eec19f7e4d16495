# Pademelon-RED build: RTL checks, flow, sign-off and hand-off views.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all test ci unit signoff signoff-partitions clock-figures model views clean

BUILD ?= build
THREADS ?= 4
LEVELS := reduce_slice reduce_frontend reduce_top

all: test

# UNIT TESTS
UNIT_TESTS := fp32_add bf16_round

unit: $(addprefix $(BUILD)/unit/,$(addsuffix .pass,$(UNIT_TESTS)))

$(BUILD)/unit/%.pass: tests/unit/%_tb.sv rtl/%.sv tests/unit/fp_reference.cpp tests/cases/fp32_add_vectors.txt
	@mkdir -p $(@D)
	verilator --binary --timing -Wall -Wno-DECLFILENAME -j $(THREADS) --quiet \
	  --Mdir $(BUILD)/unit/obj_$* --top-module $*_tb -o $*_tb \
	  tests/unit/$*_tb.sv rtl/$*.sv tests/unit/fp_reference.cpp
	$(BUILD)/unit/obj_$*/$*_tb +verilator+quiet +vectors=tests/cases/fp32_add_vectors.txt | tee $(BUILD)/unit/$*.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/unit/$*.log
	touch $@

# TOOL-SPECIFIC TARGETS
include tools/flow.mk
include tools/levels.mk
include tools/sim.mk
include tools/scan.mk
include eco/eco.mk
include tools/eco.mk
-include murphi/model.mk

# CONTINUOUS INTEGRATION
# Unit tests, the bench at every level through sign-off, the slice through
# global placement with equivalence, and early sign-off of every level.
ci:
	THREADS=$(THREADS) scripts/ci.sh

test: unit bench

# SIGN-OFF
# Both revisions of every level from the RTL to GDS, the sign-off command on
# each, then the project's own checks and the hand-off views. The partitions
# are laid out first, side by side. The top is then laid out while the partitions are
# signed off one after the other, with the saturation ECO on the routed slice
# and the patched slice's sign-off behind them, so that one sign-off runs at a
# time. The tops of both revisions are signed off last. Every step runs even
# after a FAIL, and the target fails at the end if any did. The thread counts
# are pinned, since the router's results follow them.
# SIGNOFF_FLAGS_<level> adds options to one level's run (--record, say), and
# SIGNOFF_FLAGS to every level's (--release).
SIGNOFF_JOBS ?= 6
PARTITION_THREADS := 8
TOP_THREADS := 6
ECO_THREADS := 8
SIGNOFF_LEVELS := $(LEVELS) reduce_slice_sat reduce_top_sat

signoff:
	$(MAKE) -j2 --no-print-directory layout-reduce_slice layout-reduce_frontend FLOW_THREADS=$(PARTITION_THREADS)
	$(MAKE) --no-print-directory place-reduce_top FLOW_THREADS=$(TOP_THREADS)
	$(MAKE) -j2 --no-print-directory gds-reduce_top signoff-partitions FLOW_THREADS=$(TOP_THREADS)
	$(MAKE) --no-print-directory signoff-reduce_top SIGNOFF_JOBS=14
	$(MAKE) --no-print-directory gds-reduce_top_sat FLOW_THREADS=$(TOP_THREADS)
	$(MAKE) --no-print-directory signoff-reduce_top_sat SIGNOFF_JOBS=14
	$(MAKE) -k --no-print-directory scan-shift scan-shift-cases x-check x-check-cases flat-timing check-levels \
	  clock-figures scan-shift-sat x-check-sat flat-timing-sat check-slvt-sat > $(BUILD)/signoff/scripts.log 2>&1; \
	  echo $$? > $(BUILD)/signoff/scripts.status; grep -E '^(PASS|FAIL) |passed, ' $(BUILD)/signoff/scripts.log
	$(MAKE) --no-print-directory views FLOW_THREADS=$(TOP_THREADS)
	@grep -H '^SIGNOFF' $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/signoff/$(level).log)
	@test "$$(cat $(BUILD)/signoff/scripts.status)" = 0 || echo "the project's own checks failed (build/signoff/scripts.log)"
	@! grep -q '^SIGNOFF \(FAIL\|ERROR\)' $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/signoff/$(level).log)
	@test "$$(cat $(BUILD)/signoff/scripts.status)" = 0

# The top's hold buffers and scan_en slew at its final stage, and the spread
# of clock arrival over its own registers after the tree, against their
# targets
clock-figures:
	$(MAKE) --no-print-directory clock-figures-reduce_top FIGURES_STAGE=4_cts FIGURES_MAX_SPREAD_PS=50
	$(MAKE) --no-print-directory clock-figures-reduce_top FIGURES_STAGE=6_final \
	  FIGURES_MAX_HOLD_BUFFERS=1000 FIGURES_MAX_SCAN_EN_SLEW_PS=288

layout-%:
	$(MAKE) --no-print-directory place-$*
	$(MAKE) --no-print-directory gds-$*

signoff-partitions:
	$(MAKE) --no-print-directory signoff-reduce_slice
	$(MAKE) --no-print-directory signoff-reduce_frontend
	$(MAKE) --no-print-directory eco-reduce_slice FLOW_THREADS=$(ECO_THREADS)
	$(MAKE) --no-print-directory views-reduce_slice_sat FLOW_THREADS=$(ECO_THREADS)
	$(MAKE) --no-print-directory signoff-reduce_slice_sat

# A FAIL is kept in the level's log and judged at the end of the target above.
signoff-%:
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$*) --out $(BUILD)/signoff/$* \
	  > $(BUILD)/signoff/$*.log 2>&1 || true
	tail -n 3 $(BUILD)/signoff/$*.log

# The README's picture of the routed top, and pictures of the routed
# partitions for the documents
readme-picture: $(BUILD)/flow/reduce_top/final.png $(BUILD)/flow/reduce_slice/routed.png $(BUILD)/flow/reduce_frontend/routed.png
	convert $(BUILD)/flow/reduce_top/final.png -resize 760x -colors 64 doc/images/reduce_top_routed.png
	convert $(BUILD)/flow/reduce_slice/routed.png -resize 600x -colors 64 doc/images/reduce_slice_routed.png
	convert $(BUILD)/flow/reduce_frontend/routed.png -resize 300x -colors 64 doc/images/reduce_frontend_routed.png

$(BUILD)/flow/reduce_top/final.png: $(BUILD)/flow/reduce_top/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_VIEWS="$(TOP_VIEWS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -exit -no_splash -no_init flow/reduce_top/picture.tcl > $(@D)/final_picture.log 2>&1

$(BUILD)/flow/%/routed.png: $(BUILD)/flow/%/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_WIRES=1 PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -exit -no_splash -no_init flow/common/save_picture.tcl > $(@D)/routed_picture.log 2>&1

clean:
	rm -rf $(BUILD)/unit $(BUILD)/tb $(BUILD)/checks
