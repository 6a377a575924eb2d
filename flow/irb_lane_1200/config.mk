# the lane's settings, with the grade's constraints and SLVT beside RVT and LVT
include $(dir $(lastword $(MAKEFILE_LIST)))../irb_lane/config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/irb_lane_1200_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ASAP7_USE_VT = RVT LVT SLVT
include $(PROJECT_ROOT)/tools/grade_1200.mk

# detailed route: one round of repair on the extracted wires
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/lane_routed_repair.tcl

# clock tree: the repair after the tree runs on estimates from the extraction rules
export POST_CTS_TCL = $(PROJECT_ROOT)/tools/lane_tree_finish.tcl
