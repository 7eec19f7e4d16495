# Pademelon-RED build: RTL checks, flow, sign-off and hand-off views.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all test ci unit unit-broken dispatch-proofs signoff signoff-partitions clock-figures hold-buffers model views clean

BUILD ?= build
THREADS ?= 4
LEVELS := reduce_slice reduce_frontend reduce_top

# SPEED GRADES
# Without GRADE, make builds and signs off the 1.0 GHz grade under build/flow.
# GRADE=fast builds the 1.1 GHz grade (0.909 ns) from the same RTL under
# build/flow_fast, with the functional SDCs, designs and sign-off
# configurations whose names end in _fast (scripts/fast_grade.sh).
GRADE ?=
ifneq ($(filter-out fast,$(GRADE)),)
$(error GRADE is empty for the 1.0 GHz grade or fast for the 1.1 GHz grade, not $(GRADE))
endif
GRADE_TAG := $(if $(GRADE),_$(GRADE))

# The 1.1 GHz grade maps to LVT, with SLVT where paths need it, so that its
# clock tree and hold buffers lose less to the corners (specification, Timing
# budgets). The 1.0 GHz grade keeps RVT for most cells.
SYNTH_VTS := $(if $(GRADE),LVT SLVT,LVT RVT SLVT)

all: test

# UNIT TESTS
UNIT_TESTS := fp32_add bf16_round
MEMORY_TESTS := sram regfile
BROKEN_COPIES := sram_256x64 sram_256x34 regfile_128x64 sram_cell regfile_cell \
  dispatch_slab dispatch_room dispatch_reset dispatch_serve dispatch_reserve

unit: $(addprefix $(BUILD)/unit/,$(addsuffix .pass,$(UNIT_TESTS) $(MEMORY_TESTS) slice_dispatch)) unit-broken

unit-broken: $(addprefix $(BUILD)/unit/broken/,$(addsuffix .caught,$(BROKEN_COPIES)))

$(BUILD)/unit/%.pass: tests/unit/%_tb.sv rtl/%.sv tests/unit/fp_reference.cpp tests/cases/fp32_add_vectors.txt
	@mkdir -p $(@D)
	verilator --binary --timing -Wall -Wno-DECLFILENAME -j $(THREADS) --quiet \
	  --Mdir $(BUILD)/unit/obj_$* --top-module $*_tb -o $*_tb \
	  tests/unit/$*_tb.sv rtl/$*.sv tests/unit/fp_reference.cpp
	$(BUILD)/unit/obj_$*/$*_tb +verilator+quiet +vectors=tests/cases/fp32_add_vectors.txt | tee $(BUILD)/unit/$*.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/unit/$*.log
	touch $@

# GATED MEMORIES
# Each wrapper and the macro under it run beside the same macro on the free clock.
GATE_SOURCES := rtl/clock_gate.sv tb/cells/ICGx2_ASAP7_75t_L.v tests/unit/clock_pulse_check.sv
SRAM_SOURCES := rtl/sram_256x64.sv rtl/sram_256x34.sv macros/fakeram_256x64.v macros/fakeram7_256x34.v $(GATE_SOURCES)
REGFILE_SOURCES := rtl/regfile_128x64.sv macros/fakeregfile_128x64.v $(GATE_SOURCES)

# The clock gate cell model is a latch by design, and no test waits on a zero delay
MEMORY_VERILATOR := verilator --binary --timing --no-sched-zero-delay -Wall -Wno-DECLFILENAME -Wno-LATCH \
  -j $(THREADS) --quiet --timescale 1ns/1ps

$(BUILD)/unit/sram.pass: $(SRAM_SOURCES)
$(BUILD)/unit/regfile.pass: $(REGFILE_SOURCES)

$(addprefix $(BUILD)/unit/,$(addsuffix .pass,$(MEMORY_TESTS))): $(BUILD)/unit/%.pass: tests/unit/%_tb.sv
	@mkdir -p $(@D)
	$(MEMORY_VERILATOR) --Mdir $(BUILD)/unit/obj_$* --top-module $*_tb -o $*_tb $^
	$(BUILD)/unit/obj_$*/$*_tb +verilator+quiet | tee $(BUILD)/unit/$*.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/unit/$*.log
	touch $@

# DISPATCH STAGE
# The package goes first, so the testbench can import it.
DISPATCH_SOURCES := tests/unit/slice_dispatch.vlt rtl/reduce_pkg.sv tests/unit/slice_dispatch_tb.sv \
  rtl/slice_dispatch.sv rtl/sram_256x64.sv macros/fakeram_256x64.v rtl/clock_gate.sv tb/cells/ICGx2_ASAP7_75t_L.v

$(BUILD)/unit/slice_dispatch.pass: $(DISPATCH_SOURCES)
	@mkdir -p $(@D)
	$(MEMORY_VERILATOR) --Mdir $(BUILD)/unit/obj_slice_dispatch --top-module slice_dispatch_tb -o slice_dispatch_tb $^
	$(BUILD)/unit/obj_slice_dispatch/slice_dispatch_tb +verilator+quiet | tee $(BUILD)/unit/slice_dispatch.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/unit/slice_dispatch.log
	touch $@

# BROKEN COPIES
# Each memory test must fail on a copy of one file: a wrapper whose gate follows the wrong
# enable, or the gate cell without its latch, whose clock then glitches. The run must finish
# and report failures of the kind named. Arguments: test, file, sed edit, failure text.
define broken_copy
	@mkdir -p $(basename $@)
	sed '$(3)' $(2) > $(basename $@)/$(notdir $(2))
	! cmp -s $(2) $(basename $@)/$(notdir $(2))
	$(MEMORY_VERILATOR) --Mdir $(basename $@)/obj --top-module $(1)_tb -o $(1)_tb \
	  $(filter-out $(2),$^) $(basename $@)/$(notdir $(2))
	$(basename $@)/obj/$(1)_tb +verilator+quiet > $(basename $@)/$(1).log
	grep -m 3 '$(4)' $(basename $@)/$(1).log
	tail -n 1 $(basename $@)/$(1).log
	grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(basename $@)/$(1).log
	touch $@
endef

$(BUILD)/unit/broken/sram_256x64.caught: tests/unit/sram_tb.sv $(SRAM_SOURCES)
	$(call broken_copy,sram,rtl/sram_256x64.sv,s/\.enable *(enable)/.enable (write)/,FAIL sram_256x64 read)

$(BUILD)/unit/broken/sram_256x34.caught: tests/unit/sram_tb.sv $(SRAM_SOURCES)
	$(call broken_copy,sram,rtl/sram_256x34.sv,s/\.enable *(enable)/.enable (write)/,FAIL sram_256x34 read)

$(BUILD)/unit/broken/regfile_128x64.caught: tests/unit/regfile_tb.sv $(REGFILE_SOURCES)
	$(call broken_copy,regfile,rtl/regfile_128x64.sv,s/\.enable *(read_enable)/.enable (write_enable)/,FAIL regfile_128x64 read)

$(BUILD)/unit/broken/sram_cell.caught: tests/unit/sram_tb.sv $(SRAM_SOURCES)
	$(call broken_copy,sram,tb/cells/ICGx2_ASAP7_75t_L.v,s/(!CLK)/(1)/,pulse of)

$(BUILD)/unit/broken/regfile_cell.caught: tests/unit/regfile_tb.sv $(REGFILE_SOURCES)
	$(call broken_copy,regfile,tb/cells/ICGx2_ASAP7_75t_L.v,s/(!CLK)/(1)/,pulse of)

# Each dispatch copy breaks one generate copy or one select, as the slice's surviving
# mutants do, or takes the last free slab while the drain does not hold the reserve.
# The edits are kept in variables because they hold commas and quotes.
DISPATCH_SLAB_EDIT := s/assign current_slab = slot_slab\[held_slot\];/assign current_slab = held_slot == 12 ? \
  {slot_slab[12][2], !slot_slab[12][1], slot_slab[12][0]} : slot_slab[held_slot];/
DISPATCH_ROOM_EDIT := s/room <= current_room - (append ? COUNT_BITS.(entries) : .0);/room <= (current_room - \
  (append ? COUNT_BITS\x27(entries) : \x270)) \& (slot == 17 ? 6\x27b101111 : 6\x27b111111);/
DISPATCH_RESET_EDIT := s/(!rst_n || (held_valid \&\& held_here) || take_here)/((slot != 8 \&\& !rst_n) || \
  (held_valid \&\& held_here) || take_here)/
DISPATCH_SERVE_EDIT := s/assign serve_ready = state == BEAT .* finish_request;/assign serve_ready = finish_request;/
DISPATCH_RESERVE_EDIT := s/(any_free \&\& drain_converted)/(any_free \&\& !drain_converted)/

$(BUILD)/unit/broken/dispatch_slab.caught: $(DISPATCH_SOURCES)
	$(call broken_copy,slice_dispatch,rtl/slice_dispatch.sv,$(DISPATCH_SLAB_EDIT),FAIL op for slot 12)

$(BUILD)/unit/broken/dispatch_room.caught: $(DISPATCH_SOURCES)
	$(call broken_copy,slice_dispatch,rtl/slice_dispatch.sv,$(DISPATCH_ROOM_EDIT),FAIL conversion of slot 17 not due)

$(BUILD)/unit/broken/dispatch_reset.caught: $(DISPATCH_SOURCES)
	$(call broken_copy,slice_dispatch,rtl/slice_dispatch.sv,$(DISPATCH_RESET_EDIT),FAIL slot 8 reads as a slab after reset)

$(BUILD)/unit/broken/dispatch_serve.caught: $(DISPATCH_SOURCES)
	$(call broken_copy,slice_dispatch,rtl/slice_dispatch.sv,$(DISPATCH_SERVE_EDIT),between the entries of one beat)

$(BUILD)/unit/broken/dispatch_reserve.caught: $(DISPATCH_SOURCES)
	$(call broken_copy,slice_dispatch,rtl/slice_dispatch.sv,$(DISPATCH_RESERVE_EDIT),one free and the reserve in the drain)

# DISPATCH PROOFS
# Two of the slice's surviving dispatch mutants change no output, so they are proved equal to
# the original instead of tested: the slot count of slot 29 counting the entries of an opening
# beat that converts, and the conversion index cleared in BEAT instead of TAKE. The count proof
# holds the drain to finishing list blocks only. The same proof must find the difference of the
# broken slot_slab copy above from reset.
DISPATCH_COUNT_EDIT := s/count <= current_count + (append ?/count <= current_count + ((slot == 29 || append) ?/
DISPATCH_INDEX_EDIT := /convert_slab <= free_slab;/{n;s/state == TAKE/state == BEAT/}
DISPATCH_PROOF_SOURCES := rtl/reduce_pkg.sv rtl/slice_dispatch.sv rtl/sram_256x64.sv macros/fakeram_256x64.v \
  rtl/clock_gate.sv tb/cells/ICGx2_ASAP7_75t_L.v scripts/dispatch_equivalence.sv scripts/dispatch_equivalence.sh

# Arguments: sed edit, relaxed relation
define dispatch_proof
	@mkdir -p $(@D)
	sed '$(1)' rtl/slice_dispatch.sv > $(basename $@).sv
	! cmp -s rtl/slice_dispatch.sv $(basename $@).sv
	scripts/dispatch_equivalence.sh $(basename $@).sv $(basename $@) $(2)
	touch $@
endef

dispatch-proofs: $(addprefix $(BUILD)/equivalence/,dispatch_count.proved dispatch_index.proved dispatch_slab.differs)

$(BUILD)/equivalence/dispatch_count.proved: $(DISPATCH_PROOF_SOURCES)
	$(call dispatch_proof,$(DISPATCH_COUNT_EDIT),RELAX_SLOT_COUNT=29)

$(BUILD)/equivalence/dispatch_index.proved: $(DISPATCH_PROOF_SOURCES)
	$(call dispatch_proof,$(DISPATCH_INDEX_EDIT),RELAX_CONVERT_INDEX)

$(BUILD)/equivalence/dispatch_slab.differs: $(DISPATCH_PROOF_SOURCES)
	@mkdir -p $(@D)
	sed '$(DISPATCH_SLAB_EDIT)' rtl/slice_dispatch.sv > $(basename $@).sv
	! PROOF_DEPTH=8 scripts/dispatch_equivalence.sh $(basename $@).sv $(basename $@)
	grep -q 'returned FAIL for basecase' $(basename $@)/sby.log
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
SIGNOFF_LEVELS := $(addsuffix $(GRADE_TAG),$(LEVELS) reduce_slice_sat reduce_top_sat)
SCRIPTS_LOG := $(BUILD)/signoff/scripts$(GRADE_TAG)

signoff:
	$(MAKE) -j2 --no-print-directory layout-reduce_slice layout-reduce_frontend FLOW_THREADS=$(PARTITION_THREADS)
	$(MAKE) --no-print-directory place-reduce_top FLOW_THREADS=$(TOP_THREADS)
	$(MAKE) -j2 --no-print-directory gds-reduce_top signoff-partitions FLOW_THREADS=$(TOP_THREADS)
	$(MAKE) --no-print-directory signoff-reduce_top$(GRADE_TAG) SIGNOFF_JOBS=14
	$(MAKE) --no-print-directory gds-reduce_top_sat FLOW_THREADS=$(TOP_THREADS)
	$(MAKE) --no-print-directory signoff-reduce_top_sat$(GRADE_TAG) SIGNOFF_JOBS=14
	$(MAKE) -k --no-print-directory scan-shift scan-shift-cases x-check x-check-cases flat-timing check-levels \
	  clock-figures hold-buffers scan-shift-sat x-check-sat flat-timing-sat check-slvt-sat $(if $(GRADE),check-pins) \
	  > $(SCRIPTS_LOG).log 2>&1; \
	  echo $$? > $(SCRIPTS_LOG).status; grep -E '^(PASS|FAIL) |passed, ' $(SCRIPTS_LOG).log
	$(MAKE) --no-print-directory views FLOW_THREADS=$(TOP_THREADS)
	@grep -H '^SIGNOFF' $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/signoff/$(level).log)
	@test "$$(cat $(SCRIPTS_LOG).status)" = 0 || echo "the project's own checks failed ($(SCRIPTS_LOG).log)"
	@! grep -q '^SIGNOFF \(FAIL\|ERROR\)' $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/signoff/$(level).log)
	@test "$$(cat $(SCRIPTS_LOG).status)" = 0

# The top's hold buffers and scan_en slew at its final stage, and the spread
# of clock arrival over its own registers after the tree, against their
# targets. The spread bound is 5% of the period.
CLOCK_MAX_SPREAD_PS := $(if $(GRADE),45,50)

clock-figures:
	$(MAKE) --no-print-directory clock-figures-reduce_top FIGURES_STAGE=4_cts FIGURES_MAX_SPREAD_PS=$(CLOCK_MAX_SPREAD_PS)
	$(MAKE) --no-print-directory clock-figures-reduce_top FIGURES_STAGE=6_final \
	  FIGURES_MAX_HOLD_BUFFERS=575 FIGURES_MAX_SCAN_EN_SLEW_PS=256

# Hold buffers of each level's final database against the release bounds
hold-buffers:
	$(MAKE) --no-print-directory hold-buffers-reduce_slice HOLD_MAX_BUFFERS=1100
	$(MAKE) --no-print-directory hold-buffers-reduce_frontend HOLD_MAX_BUFFERS=2300
	$(MAKE) --no-print-directory hold-buffers-reduce_top HOLD_MAX_BUFFERS=575

layout-%:
	$(MAKE) --no-print-directory place-$*
	$(MAKE) --no-print-directory gds-$*

signoff-partitions:
	$(MAKE) --no-print-directory signoff-reduce_slice$(GRADE_TAG)
	$(MAKE) --no-print-directory signoff-reduce_frontend$(GRADE_TAG)
	$(MAKE) --no-print-directory eco-reduce_slice FLOW_THREADS=$(ECO_THREADS)
	$(MAKE) --no-print-directory views-reduce_slice_sat FLOW_THREADS=$(ECO_THREADS)
	$(MAKE) --no-print-directory signoff-reduce_slice_sat$(GRADE_TAG)

# A FAIL is kept in the level's log and judged at the end of the target above.
signoff-%:
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$*) --out $(BUILD)/signoff/$* \
	  > $(BUILD)/signoff/$*.log 2>&1 || true
	tail -n 3 $(BUILD)/signoff/$*.log

# The README's picture of the routed top, and pictures of the routed
# partitions for the documents
readme-picture: $(FLOW_BUILD)/reduce_top/final.png $(FLOW_BUILD)/reduce_slice/routed.png $(FLOW_BUILD)/reduce_frontend/routed.png
	convert $(FLOW_BUILD)/reduce_top/final.png -resize 760x -colors 64 doc/images/reduce_top$(GRADE_TAG)_routed.png
	convert $(FLOW_BUILD)/reduce_slice/routed.png -resize 600x -colors 64 doc/images/reduce_slice$(GRADE_TAG)_routed.png
	convert $(FLOW_BUILD)/reduce_frontend/routed.png -resize 300x -colors 64 doc/images/reduce_frontend$(GRADE_TAG)_routed.png

$(FLOW_BUILD)/reduce_top/final.png: $(FLOW_BUILD)/reduce_top/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_VIEWS="$(TOP_VIEWS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -exit -no_splash -no_init flow/reduce_top/picture.tcl > $(@D)/final_picture.log 2>&1

$(FLOW_BUILD)/%/routed.png: $(FLOW_BUILD)/%/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_WIRES=1 PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -exit -no_splash -no_init flow/common/save_picture.tcl > $(@D)/routed_picture.log 2>&1

clean:
	rm -rf $(BUILD)/unit $(BUILD)/tb $(BUILD)/checks
