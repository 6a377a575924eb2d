PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = irb_lane
export DESIGN_NICKNAME = irb_lane

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/irb_pkg.sv \
  $(filter-out %/irb_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
  $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/irb_lane_func.sdc

# libraries: slow corner, flops and clock buffers in RVT
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# setup is repaired at the slow corner and hold at the fast one; the SRAMs have one view for both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the hand-off views add the typical corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin; the platform's own list is repeated, since it would replace this one
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*
export DONT_USE_CELLS

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/lane_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/lane_pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/lane_spares.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_pins.tcl
# side pins on M4 alone: once the lane is mirrored (MX) at the top, M4 and M6
# pins cannot both lie on the top's tracks, whose offsets differ.
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/sram_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/sram_clock_attach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
# hold inside the lane reads a few ps worse in flat timing than in the lane alone
export HOLD_SLACK_MARGIN = 10
# setup margin for the metal-only respin, whose rerouted nets may not resize a cell
export SETUP_SLACK_MARGIN = 20

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/lane_fastroute.tcl

# final report: the supply drop is judged by sign-off, which feeds the grid from its own sources
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
