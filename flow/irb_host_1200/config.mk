# the top's settings, with the grade's constraints and SLVT beside RVT and LVT
include $(dir $(lastword $(MAKEFILE_LIST)))../irb_host/config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/irb_host_1200_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ASAP7_USE_VT = RVT LVT SLVT
include $(PROJECT_ROOT)/tools/grade_1200.mk
