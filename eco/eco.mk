# SATURATING REVISION SOURCES
# The frozen RTL, model and bench stay as they are. The saturating revision is
# a copy of them with every patch of this folder applied, in name order.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/runs.txt macros/*.v)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb macros $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# The patched bench on the patched RTL: every run of the patched tb/runs.txt,
# from the patched copy, built in a folder of its own
ECO_SIM := $(abspath $(BUILD)/eco/sim)

.PHONY: bench-sat

bench-sat: eco-sources
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(abspath tools/sim.mk) bench BUILD=$(ECO_SIM) THREADS=$(THREADS)
