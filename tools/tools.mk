SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQCHECK_EXE ?= eqcheck
PICTURE_EXE ?= openroad
SIMULATE ?= poppy sim --threads 4

SYNTH_THREADS ?= 4
PNR_THREADS ?= 8
# the layout flow's own thread count is pinned, since its settings enter the stage digests: a machine
# with another core count then reruns no stage
LAYOUT_THREADS := 8
SIGNOFF_HELPERS ?= /opt/signoff

# run the layout flow of one level: $(call orfs,LEVEL,TARGETS)
# under -o the flow never remakes anything on account of a new netlist, so the
# first stage's database goes first whenever the netlist is newer.
orfs = if [ $(call results,$(1))/1_2_yosys.v -nt $(call results,$(1))/1_synth.odb ]; then \
    rm -f $(call results,$(1))/1_synth.odb; fi; \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/$(call level_config,$(1)) \
  WORK_HOME=$(PROJECT_ROOT)/$(FLOW_BUILD)/$(1) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_THREADS) \
  -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc \
  $(2)

results = $(PROJECT_ROOT)/$(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
reports = $(PROJECT_ROOT)/$(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base
logs = $(PROJECT_ROOT)/$(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base

# one variable of a level's flow configuration
orfs_var = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/$(call level_config,$(1)) PROJECT_ROOT=$(PROJECT_ROOT) print-$(2) | sed -n 's/^$(2): //p')

# synthesize one level with the libraries and barred cells of its flow
# configuration: $(call synthesize,LEVEL,SOURCES,SDC,BLACKBOXES)
define synthesize
mkdir -p $(call results,$(1)) $(call reports,$(1)) $(call logs,$(1))
env TMPDIR=/tmp \
  SYNTH_TOP=$(1) \
  SYNTH_RESULTS=$(call results,$(1)) \
  SYNTH_REPORTS=$(call reports,$(1)) \
  SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_EFFORT=high \
  SYNTH_CELL_LIBS="$(call orfs_var,$(1),WC_NLDM_LIB_FILES)" \
  SYNTH_MACRO_LIBS="$(wildcard $(call orfs_var,$(1),ADDITIONAL_LIBS))" \
  SYNTH_LEFS="$(wildcard $(call orfs_var,$(1),TECH_LEF) $(call orfs_var,$(1),SC_LEF) $(call orfs_var,$(1),ADDITIONAL_LEFS))" \
  SYNTH_DONT_USE="$(call orfs_var,$(1),DONT_USE_CELLS) SDF*" \
  SYNTH_SOURCES="$(addprefix $(PROJECT_ROOT)/,$(2))" \
  SYNTH_SDC=$(PROJECT_ROOT)/$(3) \
  SYNTH_SDC_DIR=$(SIGNOFF_HELPERS) \
  SYNTH_BLACKBOXES="$(4)" \
  SYNTH_KEEP_MODULES="$(call orfs_var,$(1),SYNTH_KEEP_MODULES)" \
  $(SYNTH_EXE) $(PROJECT_ROOT)/tools/synth.tcl 2>&1 | tee $(call logs,$(1))/1_1_synth.log
cp $(PROJECT_ROOT)/$(3) $(call results,$(1))/1_2_yosys.sdc
endef

# the placed-design checks of the CI flow: $(call check_placed,LEVEL,DATABASE,STAGE)
# under --no-guess a constraint that matches nothing stops the run.
define check_placed
env CHECK_LIBS="$(call orfs_var,$(1),LIB_FILES)" \
  CHECK_DB=$(2) \
  CHECK_SDC=$(PROJECT_ROOT)/$(call level_sdc,$(1),func) \
  CHECK_STAGE=$(3) \
  CHECK_REPORT=$(call reports,$(1))/check_$(notdir $(basename $(2))).rpt \
  CHECK_SCRIPT=$(PROJECT_ROOT)/flow/scripts/check_placed.tcl \
  $(PNR_EXE) --no-guess -exit $(PROJECT_ROOT)/tools/check_placed_run.tcl \
  2>&1 | tee $(call logs,$(1))/check_$(notdir $(basename $(2))).log
endef

# prove a placed netlist equal to the RTL with scan held off: $(call prove_equal,LEVEL,DATABASE,SOURCES,CLOCKS[,UNHINTED])
# the checker refuses paths through links and inputs in its own folder. with several clocks its
# guard against pulses on clocks and resets is turned off, or the top's proof ends without an
# answer; crossings are left to sign-off. the synthesis stages guide the search unless a fifth
# argument is given: a revision A1 layout descends from the A0 synthesis and holds its flag in a
# spare flop, and with the A1 stages the lane's proof ended without an answer after 4 minutes,
# where without them it passed in 9 seconds.
eqcheck_dir = $(realpath $(PROJECT_ROOT)/$(FLOW_BUILD))/$(1)/eqcheck
define prove_equal
rm -rf $(call eqcheck_dir,$(1))
mkdir -p $(call eqcheck_dir,$(1))/ref $(call eqcheck_dir,$(1))/net
$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(call orfs_var,$(1),LIB_FILES),--lib $(lib)) \
  --remove-port scan_out -o $(call eqcheck_dir,$(1))/ref/ref.v $(addprefix $(PROJECT_ROOT)/,$(3)) \
  2>&1 | tee $(call eqcheck_dir,$(1))/ref.log
env EQ_DB=$(2) EQ_NETLIST=$(call eqcheck_dir,$(1))/net/net.v \
  $(PNR_EXE) -exit $(PROJECT_ROOT)/flow/scripts/write_eq_netlist.tcl > $(call eqcheck_dir,$(1))/net.log 2>&1
$(if $(5),,cp -r $(call results,$(1))/1_2_stages $(call eqcheck_dir,$(1))/ref/stages)
( echo "input_paths:"; \
  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
  echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(call orfs_var,$(1),LIB_FILES)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$(strip $(4)))]"; \
  $(if $(word 2,$(4)),echo "control_rule: off";) \
  echo "constants: {scan_en: 0}"; \
  $(if $(5),,echo "hints: ['ref/stages']";) \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; \
  echo "threads: $(SYNTH_THREADS)"; \
  echo "budget_wall_s: 1800" ) > $(call eqcheck_dir,$(1))/job.yaml
cd $(call eqcheck_dir,$(1)) && $(EQCHECK_EXE) --config job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)

# a picture of a stage from its DEF: $(call picture,LEVEL,DATABASE,PNG,LAYERS)
define picture
env DEF_DB=$(2) DEF_FILE=$(basename $(2))_picture.def \
  $(PNR_EXE) -exit $(PROJECT_ROOT)/flow/scripts/write_def.tcl > $(basename $(2))_picture.def.log 2>&1
env QT_QPA_PLATFORM=offscreen \
  PICTURE_LEFS="$(call orfs_var,$(1),TECH_LEF) $(call orfs_var,$(1),SC_LEF) $(call orfs_var,$(1),ADDITIONAL_LEFS)" \
  PICTURE_DEF=$(basename $(2))_picture.def PICTURE_FILE=$(PROJECT_ROOT)/$(3) PICTURE_WIDTH=$(if $(filter irb_host,$(1)),1000,640) PICTURE_LAYERS="$(4)" \
  $(PICTURE_EXE) -gui -exit $(PROJECT_ROOT)/flow/scripts/picture.tcl > $(basename $(2)).picture.log 2>&1
test -s $(PROJECT_ROOT)/$(3)
endef

# one timing view of a routed level, and its abstract with the first: $(call block_view,LEVEL,CORNER,LIBS,LEF)
define block_view
env VIEW_DB=$(call results,$(1))/6_final.odb VIEW_SPEF=$(call results,$(1))/6_final.spef \
  VIEW_SDC=$(PROJECT_ROOT)/$(call level_sdc,$(1),func) VIEW_NAME=$(1) VIEW_CORNER=$(2) \
  VIEW_LIBS="$(3)" VIEW_LEF=$(4) VIEW_DIR=$(call results,$(1)) \
  $(PNR_EXE) -threads $(PNR_THREADS) -exit $(PROJECT_ROOT)/flow/scripts/block_views.tcl \
  2>&1 | tee $(call logs,$(1))/view_$(2).log
test -s $(call results,$(1))/$(1)_$(2).lib
endef

# a stage's global route as segments, with its grid: $(call route_segments,DATABASE,SEGMENTS,GRID)
define route_segments
env SEGMENTS_DB=$(1) SEGMENTS_FILE=$(2) SEGMENTS_GRID=$(3) \
  $(PNR_EXE) -exit $(PROJECT_ROOT)/flow/scripts/route_segments.tcl > $(2).log 2>&1
test -s $(2)
endef
