# the lane's settings, with the derivative's sources and constraints
include $(dir $(lastword $(MAKEFILE_LIST)))../irb_lane/config.mk

export VERILOG_FILES = $(PROJECT_ROOT)/build/2way/src/rtl/common/irb_pkg.sv \
  $(filter-out %/irb_pkg.sv,$(wildcard $(PROJECT_ROOT)/build/2way/src/rtl/common/*.sv)) \
  $(wildcard $(PROJECT_ROOT)/build/2way/src/rtl/lane/*.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/irb_lane_2way_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# SLVT beside RVT and LVT: the budgets derived from the top leave the lane's header and descriptor
# paths within a few ps of the period on LVT
export ASAP7_USE_VT = RVT LVT SLVT

# floorplan: one adjacency pair beside the subnet pair, so the logic stands east of the SRAMs and
# the strip under them is only wide enough for the band-side pin wiring
export LANE_BAND_STRIP = 4.0

# power grid: M5 straps 15% closer than release 1.1's over the denser logic, and no halo under the
# SRAMs, so that the core grid's straps reach the top rail of the strip below them
export LANE_M5_PITCH = 4.608
export LANE_SRAM_HALO = 1.0 0.0 1.0 1.0

# detailed route: the grade's round of repair on the extracted wires, for the header inputs that the
# budgets derived from the top leave within a few ps of both setup and hold
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/lane_routed_repair.tcl
