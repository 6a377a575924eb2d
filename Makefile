SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD := build/flow
HANDOFF := build/handoff
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

# A speed grade builds the same sources with flow settings and constraints of its own, named by
# GRADE (_1200 for the 1.2 GHz grade), in a build folder of its own; release 1.1 has none.
GRADE ?=
level_config = flow/$(1)$(GRADE)/config.mk
level_sdc = constraints/$(1)$(GRADE)_$(2).sdc

.PHONY: all
all: handoff

include tools/tools.mk
-include signoff/signoff.mk

# a derivative builds a patched copy of the sources, named by SOURCE_ROOT (a folder ending in a slash)
SOURCE_ROOT ?=
PACKAGE := rtl/common/irb_pkg.sv
COMMON_RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL := $(addprefix $(SOURCE_ROOT),$(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv)))
HOST_RTL := $(LANE_RTL) $(addprefix $(SOURCE_ROOT),$(sort $(wildcard rtl/top/*.sv)))

LANE_RESULTS := $(call results,irb_lane)
HOST_RESULTS := $(call results,irb_host)
LANE_NETLIST := $(LANE_RESULTS)/1_2_yosys.v
HOST_NETLIST := $(HOST_RESULTS)/1_2_yosys.v
LANE_VIEWS := $(addprefix $(LANE_RESULTS)/,irb_lane.lef irb_lane_slow.lib irb_lane_typical.lib irb_lane_fast.lib irb_lane_slow.insertion)
HOST_VIEWS := $(addprefix $(HOST_RESULTS)/,irb_host.lef irb_host_slow.lib irb_host_typical.lib irb_host_fast.lib)

.PHONY: FORCE
FORCE:

# stage digests
# every stage's result depends on the result before it and on a digest of its
# own settings and scripts, which is rewritten only when their content changes,
# so a stage is run again when its inputs change and never on a date alone.
stamp = $(FLOW_BUILD)/$(1)/stamps/$(2)
objects = $(PROJECT_ROOT)/$(FLOW_BUILD)/$(1)/objects/asap7/$(1)/base

define digests
$(FLOW_BUILD)/$(1)/vars.sh: FORCE
	$$(MAKE) --no-print-directory -s -f $$(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$$(PROJECT_ROOT)/$$(call level_config,$(1)) \
	  WORK_HOME=$$(PROJECT_ROOT)/$$(FLOW_BUILD)/$(1) \
	  PROJECT_ROOT=$$(PROJECT_ROOT) NUM_CORES=$$(LAYOUT_THREADS) vars > /dev/null
	cp $$(call objects,$(1))/vars.sh $$@

$(FLOW_BUILD)/$(1)/stamps/%: $(FLOW_BUILD)/$(1)/vars.sh FORCE
	$$(PYTHON) flow/scripts/stage_inputs.py $$@ $$< $$* $$(STAGE_FILES_$$*)
endef
$(eval $(call digests,irb_lane))
$(eval $(call digests,irb_host))

STAGE_FILES_synth := tools/synth.tcl tools/tools.mk
STAGE_FILES_generate_abstract := flow/scripts/block_views.tcl

# the top reads the lane's views and merges its GDS; they are made first, and
# their content enters the top's digests through its settings
$(call stamp,irb_host,synth): | $(LANE_RESULTS)/irb_lane_slow.lib
$(call stamp,irb_host,floorplan) $(call stamp,irb_host,place) $(call stamp,irb_host,cts) \
  $(call stamp,irb_host,grt) $(call stamp,irb_host,route) $(call stamp,irb_host,final): | $(LANE_VIEWS)
$(call stamp,irb_host,final): | $(LANE_RESULTS)/6_final.gds

# synthesis
.PHONY: synth-lane synth-host
synth-lane: $(LANE_NETLIST)
$(LANE_NETLIST): $(call stamp,irb_lane,synth)
	$(call synthesize,irb_lane,$(LANE_RTL),$(call level_sdc,irb_lane,func),)

synth-host: $(HOST_NETLIST)
$(HOST_NETLIST): $(call stamp,irb_host,synth)
	$(call synthesize,irb_host,$(HOST_RTL),$(call level_sdc,irb_host,func),irb_lane)

# layout stages of one level, from the floorplan to the GDS
define layout_stages
$(2)/2_floorplan.odb: $(2)/1_2_yosys.v $(call stamp,$(1),floorplan)
	$$(call orfs,$(1),do-1_synth do-floorplan)

$(2)/3_place.odb: $(2)/2_floorplan.odb $(call stamp,$(1),place)
	$$(call orfs,$(1),do-place)

$(2)/4_cts.odb: $(2)/3_place.odb $(call stamp,$(1),cts)
	$$(call orfs,$(1),do-cts)

$(2)/5_1_grt.odb: $(2)/4_cts.odb $(call stamp,$(1),grt)
	$$(call orfs,$(1),do-grt)

$(2)/5_route.odb: $(2)/5_1_grt.odb $(call stamp,$(1),route)
	$$(call orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(2)/6_final.odb: $(2)/5_route.odb $(call stamp,$(1),final)
	$$(call orfs,$(1),do-finish)

$(2)/6_final.gds: $(2)/6_final.odb $(call stamp,$(1),final)
	$$(call orfs,$(1),do-gds)
endef
$(eval $(call layout_stages,irb_lane,$(LANE_RESULTS)))
$(eval $(call layout_stages,irb_host,$(HOST_RESULTS)))

.PHONY: place-lane place-host grt-lane grt-host route-lane route-host gds-lane gds-host
place-lane: $(LANE_RESULTS)/3_place.odb
place-host: $(HOST_RESULTS)/3_place.odb
grt-lane: $(LANE_RESULTS)/5_1_grt.odb
grt-host: $(HOST_RESULTS)/5_1_grt.odb
route-lane: $(LANE_RESULTS)/5_route.odb
route-host: $(HOST_RESULTS)/5_route.odb
gds-lane: $(LANE_RESULTS)/6_final.gds
gds-host: $(HOST_RESULTS)/6_final.gds

# views of each routed level: an abstract and a timing view at each corner
.PHONY: views-lane views-host lane-views
views-lane lane-views: $(LANE_VIEWS)
$(LANE_VIEWS) &: $(LANE_RESULTS)/6_final.odb $(call stamp,irb_lane,generate_abstract) $(call level_sdc,irb_lane,func)
	$(call block_view,irb_lane,slow,$(call orfs_var,irb_lane,SLOW_LIB_FILES),1)
	$(call block_view,irb_lane,typical,$(call orfs_var,irb_lane,TYPICAL_LIB_FILES),0)
	$(call block_view,irb_lane,fast,$(call orfs_var,irb_lane,FAST_LIB_FILES),0)

views-host: $(HOST_VIEWS)
$(HOST_VIEWS) &: $(HOST_RESULTS)/6_final.odb $(call stamp,irb_host,generate_abstract) $(call level_sdc,irb_host,func)
	$(call block_view,irb_host,slow,$(call orfs_var,irb_host,SLOW_LIB_FILES),1)
	$(call block_view,irb_host,typical,$(call orfs_var,irb_host,TYPICAL_LIB_FILES),0)
	$(call block_view,irb_host,fast,$(call orfs_var,irb_host,FAST_LIB_FILES),0)

# CI: the lane through global placement, held to its constraints, macros and supplies
.PHONY: ci-flow equiv-lane
ci-flow: $(LANE_NETLIST)
	$(call orfs,irb_lane,$(LANE_RESULTS)/3_3_place_gp.odb)
	$(call check_placed,irb_lane,$(LANE_RESULTS)/2_floorplan.odb,floorplan)
	$(call check_placed,irb_lane,$(LANE_RESULTS)/3_3_place_gp.odb,placement)

equiv-lane:
	$(call prove_equal,irb_lane,$(LANE_RESULTS)/3_3_place_gp.odb,$(LANE_RTL),core_clk)

# layout pictures and the top's congestion map
.PHONY: picture-lane picture-host congestion-host
picture-lane: $(LANE_RESULTS)/6_final.odb
	$(call picture,irb_lane,$<,doc/images/irb_lane$(GRADE)_routed.png,M6)

picture-host: $(HOST_RESULTS)/6_final.odb
	$(call picture,irb_host,$<,doc/images/irb_host$(GRADE)_routed.png,M7)

# nets that cross each channel mouth in the top's global route, by kind
.PHONY: mouth-host
mouth-host: $(HOST_RESULTS)/5_1_grt.odb
	env DEF_DB=$< DEF_FILE=$(HOST_RESULTS)/5_1_grt.def $(PNR_EXE) -exit flow/scripts/write_def.tcl > $(HOST_RESULTS)/5_1_grt.def.log 2>&1
	$(PYTHON) flow/scripts/channel_mouth.py $(HOST_RESULTS)/route.guide $(HOST_RESULTS)/5_1_grt.def $(LANE_RESULTS)/irb_lane.lef

# demand over tracks in every gcell of the top's global route
congestion-host: $(HOST_RESULTS)/5_1_grt.odb
	$(call route_segments,$<,$(HOST_RESULTS)/5_1_grt.segments,$(HOST_RESULTS)/5_1_grt.grid)
	$(PYTHON) flow/scripts/congestion_map.py $(HOST_RESULTS)/5_1_grt.segments $(HOST_RESULTS)/5_1_grt.grid \
	  doc/images/irb_host_congestion.png

# revision A1: patches, the metal-only layout changes and their checks
-include eco/*.mk

# the derivative with two adjacency ways
-include derivative/*.mk

# hand-off: the views of both levels of each revision, the grade and the derivative in a folder of its
# own (build/handoff/A0, A1, 1200 and 2way), each with its top's AXI reset fix (eco/axi.mk)
.PHONY: handoff
handoff: axi-handoff-a0 axi-handoff-a1 axi-handoff-1200 axi-handoff-2way

# The committed SDC sources sign-off's helper and reads its mode from the
# environment, so each level and mode is written again from the routed
# database with its numbers resolved, and must then pass the check that it
# reads alone. A folder whose check failed gets no SHA256SUMS.
# $(call handoff,REVISION,LANE RESULTS,HOST RESULTS,HOST SLOW LIBS,HOST FAST LIBS)
HANDOFF_LANE_SLOW = $(call orfs_var,irb_lane,SLOW_LIB_FILES)
HANDOFF_LANE_FAST = $(call orfs_var,irb_lane,FAST_LIB_FILES)
define handoff
rm -rf $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)
mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)
$(call handoff_views,irb_lane,$(2),$(HANDOFF)/$(1))
$(call handoff_views,irb_host,$(3),$(HANDOFF)/$(1))
status=0; \
$(call handoff_sdc,irb_lane,$(2),$(HANDOFF_LANE_SLOW),$(HANDOFF_LANE_FAST),func,$(1)) || status=1; \
$(call handoff_sdc,irb_lane,$(2),$(HANDOFF_LANE_SLOW),$(HANDOFF_LANE_FAST),shift,$(1)) || status=1; \
$(call handoff_sdc,irb_host,$(3),$(4),$(5),func,$(1)) || status=1; \
$(call handoff_sdc,irb_host,$(3),$(4),$(5),shift,$(1)) || status=1; \
exit $$status
cd $(HANDOFF)/$(1) && sha256sum -- * > SHA256SUMS
endef

# one level's routed views under the hand-off's names: $(call handoff_views,LEVEL,RESULTS,FOLDER)
define handoff_views
cp $(2)/6_final.gds $(3)/$(1).gds
cp $(2)/6_final.v $(3)/$(1).v
cp $(2)/6_final.spef $(3)/$(1).spef
cp $(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_typical.lib $(2)/$(1)_fast.lib $(3)/
endef

# one level's SDC in one mode, then the check on it with the folder's own
# netlist and, at the top, the folder's lane Liberty in place of the build's:
# $(call handoff_sdc,LEVEL,RESULTS,SLOW LIBS,FAST LIBS,MODE,REVISION)
handoff_sdc = env HANDOFF_SLOW_LIBS="$(3)" HANDOFF_FAST_LIBS="$(4)" HANDOFF_MODE=$(5) \
    HANDOFF_DB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_CONSTRAINTS=$(call level_sdc,$(1),$(5)) \
    HANDOFF_OUT=$(HANDOFF)/$(6)/$(1)_$(5).sdc $(PNR_EXE) -threads $(PNR_THREADS) -exit flow/scripts/handoff_sdc.tcl \
    > $(HANDOFF)/logs/$(6)/$(1)_$(5).log 2>&1 && \
  $(RUN_CHECK) sdc_alone_$(6)_$(1)_$(5) faults 0 $(CHECK_SECONDS) $(HANDOFF)/logs/$(6)/sdc_alone_$(1)_$(5).log \
    $(call sdc_alone,sdc_alone_$(6)_$(1)_$(5),$(HANDOFF)/$(6)/$(1)_$(5).sdc,$(1),$(HANDOFF)/$(6)/$(1).v,$(call handoff_libs,$(3),slow,$(1),$(6)),$(call handoff_libs,$(4),fast,$(1),$(6)),$(HANDOFF)/logs/$(6))
handoff_libs = $(filter-out %/irb_lane_$(2).lib,$(1)) $(if $(filter irb_host,$(3)),$(HANDOFF)/$(4)/irb_lane_$(2).lib)

# speed grade at 1.2 GHz: the rules above with the grade's flow settings and constraints, in a build
# folder of its own
G1200_BUILD := build/g1200
grade_1200 = $(MAKE) --no-print-directory GRADE=_1200 FLOW_BUILD=$(G1200_BUILD)/flow \
  CHECKS_BUILD=$(G1200_BUILD)/checks SIGN_BUILD=$(G1200_BUILD)/sign
G1200_TARGETS := synth-lane synth-host place-lane place-host grt-lane grt-host route-lane route-host \
  gds-lane gds-host views-lane views-host ci-flow picture-lane picture-host congestion-host mouth-host \
  check-floorplan check-floorplan-host early-lane early-host signoff-lane signoff-host own-checks slack-taps
.PHONY: $(addsuffix -1200,$(G1200_TARGETS))
$(addsuffix -1200,$(G1200_TARGETS)): %-1200:
	$(grade_1200) $*

# digests of each routed level's DEF and GDS, the GDS without its dates, to compare builds
.PHONY: digests
digests: $(LANE_RESULTS)/6_final.gds $(HOST_RESULTS)/6_final.gds
	$(PYTHON) flow/scripts/layout_digests.py $(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.gds \
	  $(HOST_RESULTS)/6_final.def $(HOST_RESULTS)/6_final.gds

# throughput and table-load figures of the reference models
.PHONY: model
model:
	$(MAKE) --no-print-directory -C model model
