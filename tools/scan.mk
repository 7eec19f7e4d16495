SCAN_MAKEFILE := $(lastword $(MAKEFILE_LIST))
SHELL := /bin/bash
BUILD ?= build
GRADE_TAG ?= $(if $(GRADE),_$(GRADE))
FLOW_BUILD ?= $(BUILD)/flow$(GRADE_TAG)
LAYPNR ?= $(shell command -v laypnr)

SCAN_BUILD ?= $(BUILD)/scan$(GRADE_TAG)
SCAN_FLOW ?= $(FLOW_BUILD)
SCAN_THREADS ?= 4
SCAN_LEVELS ?= reduce_slice reduce_frontend reduce_top
SCAN_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACROS := $(abspath $(wildcard macros/*.v))

.PHONY: scan-shift scan-shift-cases x-check x-check-netlists x-check-cases

# DATABASES AND NETLISTS
# The routed database when the level has one, else the placed one. A top run
# also needs the netlists and chain reports of its partitions.
SCAN_REPORT = $(SCAN_FLOW)/$(1)/reports/asap7/$(1)/base/scan_chains.rpt
SCAN_PARTS = $(if $(filter reduce_top,$(1)),reduce_frontend reduce_slice)
SCAN_NETLISTS = $(abspath $(foreach level,$(1) $(call SCAN_PARTS,$(1)),$(SCAN_BUILD)/netlists/$(level).v))

define SCAN_WRITE_NETLISTS
	@mkdir -p $(SCAN_BUILD)/netlists
	@for level in $(1) $(call SCAN_PARTS,$(1)); do \
	  results=$(SCAN_FLOW)/$$level/results/asap7/$$level/base; \
	  database=$$results/3_place.odb; \
	  [ -f $$results/6_final.odb ] && database=$$results/6_final.odb; \
	  echo "$$level from $$database"; \
	  SCAN_DATABASE=$$database SCAN_NETLIST=$(SCAN_BUILD)/netlists/$$level.v \
	    $(LAYPNR) -exit -no_splash scripts/scan_shift.tcl > $(SCAN_BUILD)/netlists/$$level.log 2>&1 \
	    || { echo "cannot write the netlist of $$level"; exit 1; }; \
	done
endef

# Runs the simulator in folder $(1) on its files.f. A run passes on exit
# status 0 with a closing line that counts no failure.
define SCAN_POPPY
	@cd $(1) && timeout 1800 poppy sim -f files.f -I . --threads $(SCAN_THREADS) --top $(2) $(3) > run.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed|^ERROR' run.log; \
	  [ $$status -eq 0 ] && grep -qE '^[0-9]+ passed, 0 failed$$' run.log
endef

$(SCAN_BUILD)/cells.v: scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 scripts/scan_shift.py cells $(SCAN_MODELS) $@

# SCAN SHIFT
scan-shift-%: $(SCAN_BUILD)/cells.v
	$(call SCAN_WRITE_NETLISTS,$*)
	@mkdir -p $(SCAN_BUILD)/shift_$*
	@python3 scripts/scan_shift.py bench --top $* --netlist $(SCAN_BUILD)/netlists/$*.v \
	  --report $(call SCAN_REPORT,$*) \
	  $(foreach part,$(call SCAN_PARTS,$*),--partition-report $(part)=$(call SCAN_REPORT,$(part))) \
	  --output $(SCAN_BUILD)/shift_$*/scan_shift_dut.svh
	@printf '%s\n' $(abspath $(SCAN_BUILD)/cells.v) $(SCAN_MACROS) $(call SCAN_NETLISTS,$*) \
	  $(abspath scripts/scan_shift_tb.sv) > $(SCAN_BUILD)/shift_$*/files.f
	$(call SCAN_POPPY,$(SCAN_BUILD)/shift_$*,scan_shift_tb,-nospecify)

# Runs target $(1)LEVEL for every level in $(3), then adds up the lines of
# their logs $(2)LEVEL/run.log. A level that cannot run counts as one failure.
define SCAN_EACH
	@passed=0; failed=0; \
	for level in $(3); do \
	  rm -f $(2)$$level/run.log; \
	  $(MAKE) --no-print-directory -f $(SCAN_MAKEFILE) $(1)$$level | grep -v '^[0-9]* passed, '; \
	  log=$(2)$$level/run.log; \
	  if grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $$log 2>/dev/null; then \
	    passed=$$((passed + $$(grep -c '^PASS ' $$log))); failed=$$((failed + $$(grep -c '^FAIL ' $$log))); \
	  else \
	    echo "FAIL  $$level did not run"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

scan-shift:
	$(call SCAN_EACH,scan-shift-,$(SCAN_BUILD)/shift_,$(SCAN_LEVELS))

# The slice netlist with one flop's scan input tied low halfway along chain 3
# must fail on that chain alone.
scan-shift-cases: $(SCAN_BUILD)/cells.v
	$(call SCAN_WRITE_NETLISTS,reduce_slice)
	@mkdir -p $(SCAN_BUILD)/shift_cut
	@python3 scripts/scan_shift.py cut --netlist $(SCAN_BUILD)/netlists/reduce_slice.v \
	  --members $(dir $(call SCAN_REPORT,reduce_slice))scan_chains.txt --chain 3 --output $(SCAN_BUILD)/shift_cut/netlist.v
	@python3 scripts/scan_shift.py bench --top reduce_slice --netlist $(SCAN_BUILD)/shift_cut/netlist.v \
	  --report $(call SCAN_REPORT,reduce_slice) --output $(SCAN_BUILD)/shift_cut/scan_shift_dut.svh
	@printf '%s\n' $(abspath $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/shift_cut/netlist.v scripts/scan_shift_tb.sv) $(SCAN_MACROS) \
	  > $(SCAN_BUILD)/shift_cut/files.f
	@cd $(SCAN_BUILD)/shift_cut && timeout 1800 poppy sim -f files.f -I . --threads $(SCAN_THREADS) --top scan_shift_tb -nospecify \
	  > run.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  reduce_slice chain 3 ' run.log && grep -qx '7 passed, 1 failed' run.log; then \
	    echo "PASS  cut chain 3 of reduce_slice fails the shift run on chain 3 alone"; echo "1 passed, 0 failed"; \
	  else \
	    echo "FAIL  cut chain 3 of reduce_slice: exit $$status, see $(SCAN_BUILD)/shift_cut/run.log"; echo "0 passed, 1 failed"; exit 1; \
	  fi

# FOUR-STATE RESET
# Each level's RTL, or its netlist with the kit's cell models, starts from
# unknown state and is reset once.
X_SOURCE ?= rtl
X_RTL := $(X_SOURCE)/reduce_pkg.sv $(filter-out $(X_SOURCE)/reduce_pkg.sv,$(sort $(wildcard $(X_SOURCE)/*.sv)))
X_LEVELS ?= reduce_top reduce_frontend reduce_slice

x-check-rtl-%:
	@mkdir -p $(SCAN_BUILD)/x_rtl_$*
	@python3 scripts/scan_shift.py reset-bench --top $* --source $(X_SOURCE)/$*.sv --output $(SCAN_BUILD)/x_rtl_$*/x_check_dut.svh
	@printf '%s\n' $(abspath $(X_RTL) $(wildcard tb/cells/*.v) scripts/x_check_tb.sv) $(SCAN_MACROS) > $(SCAN_BUILD)/x_rtl_$*/files.f
	$(call SCAN_POPPY,$(SCAN_BUILD)/x_rtl_$*,x_check_tb,)

x-check-netlist-%: $(SCAN_BUILD)/cells.v
	$(call SCAN_WRITE_NETLISTS,$*)
	@mkdir -p $(SCAN_BUILD)/x_netlist_$*
	@python3 scripts/scan_shift.py reset-bench --top $* --source $(SCAN_BUILD)/netlists/$*.v \
	  --output $(SCAN_BUILD)/x_netlist_$*/x_check_dut.svh
	@printf '%s\n' $(abspath $(SCAN_BUILD)/cells.v) $(SCAN_MACROS) $(call SCAN_NETLISTS,$*) \
	  $(abspath scripts/x_check_tb.sv) > $(SCAN_BUILD)/x_netlist_$*/files.f
	$(call SCAN_POPPY,$(SCAN_BUILD)/x_netlist_$*,x_check_tb,-nospecify)

x-check:
	$(call SCAN_EACH,x-check-rtl-,$(SCAN_BUILD)/x_rtl_,$(X_LEVELS))

x-check-netlists:
	$(call SCAN_EACH,x-check-netlist-,$(SCAN_BUILD)/x_netlist_,$(X_LEVELS))

# A copy of the RTL whose ingress queue count has lost its reset must leave
# the ingress ready outputs unknown once the directory sweep ends.
x-check-cases:
	@rm -rf $(SCAN_BUILD)/x_case && mkdir -p $(SCAN_BUILD)/x_case/rtl
	@cp $(X_RTL) $(SCAN_BUILD)/x_case/rtl/
	@sed -i "/^      count <= '0;$$/d" $(SCAN_BUILD)/x_case/rtl/frontend_port.sv
	@! cmp -s rtl/frontend_port.sv $(SCAN_BUILD)/x_case/rtl/frontend_port.sv
	@python3 scripts/scan_shift.py reset-bench --top reduce_top --source rtl/reduce_top.sv --output $(SCAN_BUILD)/x_case/x_check_dut.svh
	@printf '%s\n' $(abspath $(addprefix $(SCAN_BUILD)/x_case/,$(X_RTL)) $(wildcard tb/cells/*.v) scripts/x_check_tb.sv) \
	  $(SCAN_MACROS) > $(SCAN_BUILD)/x_case/files.f
	@cd $(SCAN_BUILD)/x_case && timeout 1800 poppy sim -f files.f -I . --threads $(SCAN_THREADS) --top x_check_tb \
	  > run.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  reduce_top ingress0_ready ' run.log; then \
	    echo "PASS  the queue count without reset leaves ingress0_ready unknown"; echo "1 passed, 0 failed"; \
	  else \
	    echo "FAIL  the queue count without reset: exit $$status, see $(SCAN_BUILD)/x_case/run.log"; echo "0 passed, 1 failed"; exit 1; \
	  fi
