SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SLICE_FLOW)/../common/settings.mk
include $(SLICE_FLOW)/../common/backend.mk

export DESIGN_NAME = reduce_slice
export DESIGN_NICKNAME = reduce_slice
export VERILOG_FILES = $(sort $(wildcard $(SLICE_FLOW)/../../rtl/*.sv))
# GRADE_TAG comes from the make rules of the layout: _fast for the 1.1 GHz grade.
export SDC_FILE = $(SLICE_FLOW)/../../constraints/reduce_slice$(GRADE_TAG)_func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# FLOORPLAN
# The outline is release 1.1's, which the top's slice array and the chip's
# floorplan are planned for: a core of 2,391 sites by 315 rows (129.114 x
# 85.05 um) inside a 130.219 x 86.144 um die. Release 1.1 sized it from the
# synthesized cells and the six macros at 48% in the 126:83 shape; the
# clock gates of release 1.2 lowered the cell area a little, and the core is
# now held, not sized again.
export DIE_AREA = 0 0 130.219 86.144
export CORE_AREA = 0.54 0.54 129.654 85.59
export FOOTPRINT_TCL = $(SLICE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl

# The slice routes on M1 to M5, and the top runs its buses over it on M6 and M7.
export MAX_ROUTING_LAYER = M5

# MACRO PLACEMENT
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# The macro placer leaves the fixed macros where they are, but still gives each
# one this halo, which global placement keeps free. The platform's 10 um would
# close every channel.
export MACRO_PLACE_HALO = 1.08 1.08

# POWER GRID
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(FLOW_COMMON)/check_supplies.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/check_supplies.tcl
export PRE_DETAIL_PLACE_TCL = $(SLICE_FLOW)/placement.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/report_placed.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/route.tcl
