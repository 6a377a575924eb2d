# the top's settings, with the derivative's sources, constraints and lane
include $(dir $(lastword $(MAKEFILE_LIST)))../irb_host/config.mk

export VERILOG_FILES = $(PROJECT_ROOT)/build/2way/src/rtl/common/irb_pkg.sv \
  $(filter-out %/irb_pkg.sv,$(wildcard $(PROJECT_ROOT)/build/2way/src/rtl/common/*.sv)) \
  $(wildcard $(PROJECT_ROOT)/build/2way/src/rtl/lane/*.sv) $(wildcard $(PROJECT_ROOT)/build/2way/src/rtl/top/*.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/irb_host_2way_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# SLVT beside RVT and LVT, for the port buffers and repeaters of the crossings, whose part sets the
# lane's header and descriptor budgets
export ASAP7_USE_VT = RVT LVT SLVT

# A1's function is in the RTL, so the layout flow's bounds on release 1.1's A1 taps do not apply
export A1_TAP_BOUNDS = 0
