export DESIGN_NAME = reduce_top
export DESIGN_NICKNAME = reduce_top

level_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(level_dir)/../..)
include $(project_dir)/flow/common/settings.mk
include $(project_dir)/flow/common/backend.mk

# CONSTRAINTS
# GRADE_TAG comes from the make rules of the layout: _fast for the 1.1 GHz grade.
export SDC_FILE = $(project_dir)/constraints/reduce_top$(GRADE_TAG)_func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

# PARTITIONS AND MACROS
# The front end and the slices come in as abstract views written from their
# own layouts, one Liberty file a corner.
views_dir = $(WORK_HOME)/..
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(views_dir)/reduce_frontend/views/reduce_frontend.lef \
                         $(views_dir)/reduce_slice/views/reduce_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(views_dir)/reduce_frontend/views/reduce_frontend_slow.lib \
                         $(views_dir)/reduce_slice/views/reduce_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(views_dir)/reduce_frontend/views/reduce_frontend_fast.lib \
                        $(views_dir)/reduce_slice/views/reduce_slice_fast.lib

# FLOORPLAN
# The outline follows from the partitions' sizes and is written by
# outline.tcl beside the build.
include $(WORK_HOME)/outline.mk
export POST_FLOORPLAN_TCL = $(level_dir)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(level_dir)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_MACRO_PLACE_TCL = $(level_dir)/pins.tcl
ifeq ($(GRADE_TAG),_fast)
export PIN_FREEZE_FILE = $(level_dir)/pins_1_0.txt
endif
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# POWER GRID
export PDN_TCL = $(level_dir)/grid.tcl
export POST_PDN_TCL = $(FLOW_COMMON)/check_supplies.tcl

# PLACEMENT
# The stock port buffers go into the port strip west of the front end and
# beside the encoder. ports.tcl buffers the inputs that the constraints hold
# by case analysis, which the stock step leaves out, and builds their trees,
# which no later repair mends because they are constant in both modes.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(level_dir)/ports.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/report_placed.tcl

# CLOCK TREE
# The partitions stay on the tree, so that it is balanced against the
# insertion delay of their timing views. Only the buffer SRAMs are hung on
# the register tree.
export PRE_CTS_TCL = $(level_dir)/cts.tcl

# After the tree the slices' clock pins are delayed, the buffer SRAMs are hung
# on the register tree by buffers sized to their pins, and the encoder's part
# of each scan chain is stitched again in the order of the tree, ahead of the
# common repair step.
export POST_CTS_TCL = $(level_dir)/cts_post.tcl

# The partitions cover most of the core, so the tree builder would put a
# double-spaced rule on every level of the tree. In the 12 um channels those
# nets detoured at global routing and read far more skew than the tree was
# built for, so the top takes no rule.
# A leaf cluster of the encoder's input registers spread over 33 um, and its
# 103 um of wire gave 60.65 ps of slew at the typical corner (limit 60), so
# clusters are kept to 30 um across.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets -max_skew 25 -apply_ndr none $(GRADE_CTS_ARGS)

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(level_dir)/route.tcl

# The global route estimate reads the encoder's write selection 100 to 140 ps
# worse than the routed top, and its repair there resized 1,589 cells for it
# and then took 811 hold buffers. The top is repaired after detailed routing
# on extracted wires instead, which took 472.
export SKIP_INCREMENTAL_REPAIR = 1

# FINISHING
export PRE_FINAL_REPORT_TCL = $(level_dir)/final.tcl

# The partitions' own layouts go into the merged GDS in place of their views.
export ADDITIONAL_GDS = $(views_dir)/reduce_frontend/final.gds \
                        $(views_dir)/reduce_slice/final.gds
