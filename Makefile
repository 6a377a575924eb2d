SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD := build/flow
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: place-lane

include tools/tools.mk
-include signoff/signoff.mk

PACKAGE := rtl/common/irb_pkg.sv
COMMON_RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
HOST_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))

LANE_RESULTS := $(call results,irb_lane)
HOST_RESULTS := $(call results,irb_host)
LANE_NETLIST := $(LANE_RESULTS)/1_2_yosys.v
HOST_NETLIST := $(HOST_RESULTS)/1_2_yosys.v

.PHONY: synth-lane synth-host place-lane place-host ci-flow eqcheck-lane picture-lane picture-host

# synthesis
synth-lane: $(LANE_NETLIST)
$(LANE_NETLIST): $(LANE_RTL) constraints/irb_lane_func.sdc tools/synth.tcl flow/irb_lane/config.mk
	$(call synthesize,irb_lane,$(LANE_RTL),constraints/irb_lane_func.sdc,)

synth-host: $(HOST_NETLIST)
$(HOST_NETLIST): $(HOST_RTL) constraints/irb_host_func.sdc tools/synth.tcl flow/irb_host/config.mk $(LANE_RESULTS)/irb_lane_slow.lib
	$(call synthesize,irb_host,$(HOST_RTL),constraints/irb_host_func.sdc,irb_lane)

# layout through detailed placement
place-lane: $(LANE_NETLIST)
	$(call orfs,irb_lane,place)

# the band's wires of up to 300 um need repeaters sized for timing, which only
# the timing repair after detailed placement gives.
place-host: $(HOST_NETLIST) $(LANE_VIEWS)
	$(call orfs,irb_host,place $(HOST_RESULTS)/3_6_place_repair_timing.odb)

# CI: the lane through global placement, held to its constraints, macros and supplies
ci-flow: $(LANE_NETLIST)
	$(call orfs,irb_lane,$(LANE_RESULTS)/3_3_place_gp.odb)
	$(call check_placed,irb_lane,$(LANE_RESULTS)/2_floorplan.odb,floorplan)
	$(call check_placed,irb_lane,$(LANE_RESULTS)/3_3_place_gp.odb,placement)

eqcheck-lane:
	$(call eqcheck,irb_lane,$(LANE_RESULTS)/3_3_place_gp.odb,$(LANE_RTL),core_clk)

# layout pictures
picture-lane:
	$(call picture,irb_lane,$(LANE_RESULTS)/3_place.odb,doc/images/irb_lane_placed.png,M6)

picture-host:
	$(call picture,irb_host,$(HOST_RESULTS)/3_6_place_repair_timing.odb,doc/images/irb_host_placed.png,M6)

# the lane's views for the top, from its placed database
LANE_VIEWS := $(LANE_RESULTS)/irb_lane.lef $(LANE_RESULTS)/irb_lane_slow.lib $(LANE_RESULTS)/irb_lane_fast.lib
.PHONY: lane-views
lane-views: $(LANE_VIEWS)
$(LANE_VIEWS) &: $(LANE_RESULTS)/3_place.odb flow/scripts/lane_abstract.tcl constraints/irb_lane_func.sdc
	$(call lane_view,$(LANE_RESULTS)/3_place.odb,slow,$(call orfs_var,irb_lane,WC_NLDM_LIB_FILES) $(call orfs_var,irb_lane,ADDITIONAL_LIBS),1)
	$(call lane_view,$(LANE_RESULTS)/3_place.odb,fast,$(call orfs_var,irb_lane,BC_NLDM_LIB_FILES) $(call orfs_var,irb_lane,ADDITIONAL_LIBS),0)

$(LANE_RESULTS)/3_place.odb: $(LANE_NETLIST)
	$(call orfs,irb_lane,place)
