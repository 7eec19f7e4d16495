export DESIGN_NAME = reduce_frontend
export DESIGN_NICKNAME = reduce_frontend

level_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(level_dir)/../..)
include $(project_dir)/flow/common/settings.mk
include $(project_dir)/flow/common/backend.mk

# CONSTRAINTS
# GRADE_TAG comes from the make rules of the layout: _fast for the 1.1 GHz grade.
export SDC_FILE = $(project_dir)/constraints/reduce_frontend$(GRADE_TAG)_func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# FLOORPLAN
# The block is as tall as the slice array, two slices of about 86.1 um and the
# 12 um channel. On the specification's basis (Floorplan, Sizes) its
# synthesized cells (3,549.7 um2) and macro outlines (750.1 um2) fill the
# 45.198 x 183.06 um core of 837 sites and 678 rows to 52.0%.
export DIE_AREA = 0 0 46.710 184.26
export CORE_AREA = 0.756 0.54 45.954 183.72
export POST_FLOORPLAN_TCL = $(level_dir)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(level_dir)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_MACRO_PLACE_TCL = $(level_dir)/pins.tcl
ifeq ($(GRADE_TAG),_fast)
export PIN_FREEZE_FILE = $(level_dir)/pins_1_0.txt
endif
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# POWER GRID
export PDN_TCL = $(level_dir)/grid.tcl
export POST_PDN_TCL = $(FLOW_COMMON)/check_supplies.tcl

# PLACEMENT
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/check_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/report_placed.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(level_dir)/route.tcl
