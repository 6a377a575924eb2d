# the lane's settings, with the derivative's sources and constraints
include $(dir $(lastword $(MAKEFILE_LIST)))../irb_lane/config.mk

export VERILOG_FILES = $(PROJECT_ROOT)/build/2way/src/rtl/common/irb_pkg.sv \
  $(filter-out %/irb_pkg.sv,$(wildcard $(PROJECT_ROOT)/build/2way/src/rtl/common/*.sv)) \
  $(wildcard $(PROJECT_ROOT)/build/2way/src/rtl/lane/*.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/irb_lane_2way_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# floorplan: one adjacency pair beside the subnet pair, so the logic stands east of the SRAMs and
# the strip under them is only wide enough for the band-side pin wiring
export LANE_BAND_STRIP = 4.0

# power grid: M5 straps 15% closer than release 1.1's over the denser logic
export LANE_M5_PITCH = 4.608
