# the top's settings, with the derivative's sources, constraints and lane
include $(dir $(lastword $(MAKEFILE_LIST)))../irb_host/config.mk

export VERILOG_FILES = $(PROJECT_ROOT)/build/2way/src/rtl/common/irb_pkg.sv \
  $(filter-out %/irb_pkg.sv,$(wildcard $(PROJECT_ROOT)/build/2way/src/rtl/common/*.sv)) \
  $(wildcard $(PROJECT_ROOT)/build/2way/src/rtl/lane/*.sv) $(wildcard $(PROJECT_ROOT)/build/2way/src/rtl/top/*.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/irb_host_2way_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
