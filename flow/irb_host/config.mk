PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
LANE_RESULTS ?= $(PROJECT_ROOT)/$(or $(FLOW_BUILD),build/flow)/irb_lane/results/asap7/irb_lane/base

export PLATFORM = asap7
export DESIGN_NAME = irb_host
export DESIGN_NICKNAME = irb_host

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/irb_pkg.sv \
  $(filter-out %/irb_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
  $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv) $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/irb_host_func.sdc

# modules whose cells the floorplan fences find by their path
export SYNTH_KEEP_MODULES = irb_mac_bank irb_request_queue irb_response_mux irb_host_config irb_axi_slave

# libraries: slow corner, flops and clock buffers in RVT; the lane by the views of its routed layout
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(LANE_RESULTS)/irb_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(LANE_RESULTS)/irb_lane_slow.lib
export ADDITIONAL_GDS = $(LANE_RESULTS)/6_final.gds

# setup is repaired at the slow corner and hold at the fast one, each with the lane's view of that corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(LANE_RESULTS)/irb_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(LANE_RESULTS)/irb_lane_fast.lib
# the hand-off views add the typical corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(LANE_RESULTS)/irb_lane_typical.lib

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
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/host_channels.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/host_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/host_supply_pins.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/host_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/host_spares.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/fence_adopt.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/host_tree_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/host_tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the lane's mean register arrival behind its clock pin, written with its views
export LANE_CLOCK_INSERTION = $(LANE_RESULTS)/irb_lane_slow.insertion
export FLOW_SDC_FILE = $(SDC_FILE)
# hold inside the top reads a few ps worse in flat timing than by the lanes' views
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/host_fastroute.tcl
# the repair after global route buffers some 13,000 nets into and over the
# lanes and banks against crosstalk that no limit asks for, 17,000 buffers
# that overflow the band. timing is repaired after the clock tree instead.
export SKIP_INCREMENTAL_REPAIR = 1

# detailed route
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/routed_repair.tcl

# final report: the supply drop is judged by sign-off, which feeds the grid from its own sources
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
