export PLATFORM = asap7
FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# LIBRARIES
# LVT comes first, so taps, fill, ties and hold buffers are LVT cells.
export ASAP7_USE_VT = LVT RVT SLVT
export LIB_MODEL = NLDM
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns its own list after this file is read, so override keeps
# this one. DFFHQx4, the falling-edge flops and the flops with a set or reset
# have no scan twin and stay out of repair too.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFL* DFFASR* DHL* DLL*

# The 1.1 GHz grade is mapped to LVT and SLVT alone, and repair, hold
# buffers and the tree keep to them. Hooks that name an RVT cell still find
# it, since the RVT libraries stay loaded.
ifeq ($(GRADE_TAG),_fast)
override DONT_USE_CELLS += *_ASAP7_75t_R
export PRE_FLOORPLAN_TCL = $(FLOW_COMMON)/floorplan_dont_use.tcl
export REPAIR_DONT_USE = $(DONT_USE_CELLS)
GRADE_CTS_ARGS := -buf_list {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
endif
export DONT_USE_CELLS

# STAGE OUTPUTS
export WRITE_ODB_AND_SDC_EACH_STAGE = 1

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

