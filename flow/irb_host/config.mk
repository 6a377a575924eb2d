PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
LANE_RESULTS = $(PROJECT_ROOT)/build/flow/irb_lane/results/asap7/irb_lane/base

export PLATFORM = asap7
export DESIGN_NAME = irb_host
export DESIGN_NICKNAME = irb_host

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/irb_pkg.sv \
  $(filter-out %/irb_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
  $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv) $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/irb_host_func.sdc

# modules that floorplan fences hold to their banks and lanes
export SYNTH_KEEP_MODULES = irb_mac_bank irb_request_queue irb_response_mux

# libraries: slow corner, flops and clock buffers in RVT; the lane by its abstract
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(LANE_RESULTS)/irb_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(LANE_RESULTS)/irb_lane_slow.lib

# DFFHQx4 has no scan twin; the platform's own list is repeated, since it would replace this one
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*
export DONT_USE_CELLS

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/host_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/host_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/host_regions.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/host_channels.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/host_pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/host_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.60

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/sram_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/sram_clock_attach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/fence_adopt.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/fence_adopt.tcl
