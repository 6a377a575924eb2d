# the top's settings, with the grade's constraints and SLVT beside RVT and LVT
include $(dir $(lastword $(MAKEFILE_LIST)))../irb_host/config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/irb_host_1200_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ASAP7_USE_VT = RVT LVT SLVT
include $(PROJECT_ROOT)/tools/grade_1200.mk

# placement: the crossing handshake wires go on the upper layers before the spares are placed
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/tools/host_crossings.tcl

# clock tree: the repair after the tree runs on estimates from the extraction rules and aims 40 ps
# above setup, the most that the routed wires took from it against the release's estimates
export POST_CTS_TCL = $(PROJECT_ROOT)/tools/host_tree_finish.tcl
export SETUP_SLACK_MARGIN = 40
