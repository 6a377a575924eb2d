# revision A1 layouts: each level's change as a script on its routed A0 database,
# then the flow's own finish and GDS steps in the A1 build folder, the lane's
# views for the A1 top, the taps' slack before and after, equivalence, and the
# checks of A1 against A0

ECO_FLOW := build/a1/flow
ECO_THREADS ?= 4
eco_dir = $(ECO_FLOW)/$(1)/$(2)/asap7/$(1)/base
ECO_LANE := $(call eco_dir,irb_lane,results)
ECO_HOST := $(call eco_dir,irb_host,results)
ECO_LANE_VIEWS := $(addprefix $(ECO_LANE)/,irb_lane.lef irb_lane_slow.lib irb_lane_typical.lib irb_lane_fast.lib)

# the A0 databases are named from the checkout rather than by the absolute
# paths of the A0 rules, so that make takes them as they are and never runs an
# A0 stage from here
ECO_A0_LANE := $(FLOW_BUILD)/irb_lane/results/asap7/irb_lane/base
ECO_A0_HOST := $(FLOW_BUILD)/irb_host/results/asap7/irb_host/base

# a flow variable of a level whose top reads the A1 lane: $(call eco_var,LEVEL,VARIABLE)
eco_var = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk PROJECT_ROOT=$(PROJECT_ROOT) \
  LANE_RESULTS=$(PROJECT_ROOT)/$(ECO_LANE) print-$(2) | sed -n 's/^$(2): //p')

# the flow's own steps in an A1 level's folder: $(call eco_flow,LEVEL,TARGETS)
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(PROJECT_ROOT)/$(ECO_FLOW)/$(1) PROJECT_ROOT=$(PROJECT_ROOT) \
  LANE_RESULTS=$(PROJECT_ROOT)/$(ECO_LANE) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS) $(2)

# one level's change on its A0 database, written as the A1 route database with
# the A0 constraints: $(call eco_change,LEVEL,A0 RESULTS,SCRIPT)
define eco_change
mkdir -p $(call eco_dir,$(1),results) $(call eco_dir,$(1),logs) $(call eco_dir,$(1),reports)
cp $(2)/6_final.sdc $(call eco_dir,$(1),results)/5_route.sdc
env ECO_SLOW_LIBS="$(call orfs_var,$(1),SLOW_LIB_FILES)" ECO_FAST_LIBS="$(call orfs_var,$(1),FAST_LIB_FILES)" \
  ECO_DB=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef ECO_SDC=constraints/$(1)_func.sdc \
  ECO_ROUTING_TCL=$(call orfs_var,$(1),PRE_GLOBAL_ROUTE_TCL) \
  MIN_ROUTING_LAYER=$(call orfs_var,$(1),MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call orfs_var,$(1),MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(call orfs_var,$(1),MIN_CLK_ROUTING_LAYER) ECO_HOLD_MARGIN=$(call orfs_var,$(1),HOLD_SLACK_MARGIN) \
  ECO_DRC_REPORT=$(PROJECT_ROOT)/$(call eco_dir,$(1),reports)/5_route_drc.rpt \
  ECO_OUT=$(call eco_dir,$(1),results)/5_route.odb \
  $(PNR_EXE) -threads $(ECO_THREADS) -exit $(3) 2>&1 | tee $(call eco_dir,$(1),logs)/5_eco.log
endef

.PHONY: eco-lane eco-host views-a1-lane gds-a1-lane gds-a1-host

# lane: change b, the finish steps, views and GDS
eco-lane: $(ECO_LANE)/6_final.odb
$(ECO_LANE)/5_route.odb: $(ECO_A0_LANE)/6_final.odb $(ECO_A0_LANE)/6_final.spef eco/a1_lane.tcl eco/spare_eco.tcl
	$(call eco_change,irb_lane,$(ECO_A0_LANE),eco/a1_lane.tcl)

$(ECO_LANE)/6_final.odb: $(ECO_LANE)/5_route.odb
	$(call eco_flow,irb_lane,do-finish)

views-a1-lane: $(ECO_LANE_VIEWS)
# override, since a FLOW_BUILD given on the command line would otherwise send
# the A1 views and proofs into the A0 folder
$(ECO_LANE_VIEWS): override FLOW_BUILD := $(ECO_FLOW)
$(ECO_LANE_VIEWS) &: $(ECO_LANE)/6_final.odb flow/scripts/block_views.tcl constraints/irb_lane_func.sdc
	$(call block_view,irb_lane,slow,$(call orfs_var,irb_lane,SLOW_LIB_FILES),1)
	$(call block_view,irb_lane,typical,$(call orfs_var,irb_lane,TYPICAL_LIB_FILES),0)
	$(call block_view,irb_lane,fast,$(call orfs_var,irb_lane,FAST_LIB_FILES),0)

gds-a1-lane: $(ECO_LANE)/6_final.gds
$(ECO_LANE)/6_final.gds: $(ECO_LANE)/6_final.odb
	$(call eco_flow,irb_lane,do-gds)

# top: change a, then the finish steps with the A1 lane's views and GDS
eco-host: $(ECO_HOST)/6_final.odb
$(ECO_HOST)/5_route.odb: $(ECO_A0_HOST)/6_final.odb $(ECO_A0_HOST)/6_final.spef eco/a1_host.tcl eco/spare_eco.tcl
	$(call eco_change,irb_host,$(ECO_A0_HOST),eco/a1_host.tcl)

$(ECO_HOST)/6_final.odb: $(ECO_HOST)/5_route.odb $(ECO_LANE_VIEWS)
	$(call eco_flow,irb_host,do-finish)

gds-a1-host: $(ECO_HOST)/6_final.gds
$(ECO_HOST)/6_final.gds: $(ECO_HOST)/6_final.odb $(ECO_LANE)/6_final.gds
	$(call eco_flow,irb_host,do-gds)

# slack at the endpoints that each change feeds, on A0 and on A1 with its fresh
# extraction, each corner in a session of its own:
# $(call tap_slack,LEVEL,RESULTS,LIBS,CORNER,PINS,PORTS,LOG)
ECO_SLACK := build/a1/slack
tap_slack = env SLACK_LIBS="$(3)" SLACK_DB=$(2)/6_final.odb SLACK_SPEF=$(2)/6_final.spef \
  SLACK_SDC=$(call level_sdc,$(1),func) SLACK_CORNER=$(4) SLACK_PINS="$(5)" SLACK_PORTS="$(6)" \
  $(PNR_EXE) -threads $(ECO_THREADS) -exit eco/tap_slack.tcl > $(7) 2>&1 && grep -H '^slack' $(7);
LANE_TAPS := spare_*/D
LANE_TAP_PORTS := cfg_status[3]
HOST_TAPS := *.u_compare.response_action*/D

.PHONY: slack-a1
slack-a1: $(ECO_LANE)/6_final.odb $(ECO_HOST)/6_final.odb
	mkdir -p $(ECO_SLACK)
	$(foreach corner,SLOW FAST, \
	  $(call tap_slack,irb_lane,$(ECO_A0_LANE),$(call orfs_var,irb_lane,$(corner)_LIB_FILES),$(corner),$(LANE_TAPS),$(LANE_TAP_PORTS),$(ECO_SLACK)/lane_a0_$(corner).log) \
	  $(call tap_slack,irb_lane,$(ECO_LANE),$(call orfs_var,irb_lane,$(corner)_LIB_FILES),$(corner),$(LANE_TAPS),$(LANE_TAP_PORTS),$(ECO_SLACK)/lane_a1_$(corner).log) \
	  $(call tap_slack,irb_host,$(ECO_A0_HOST),$(call orfs_var,irb_host,$(corner)_LIB_FILES),$(corner),$(HOST_TAPS),,$(ECO_SLACK)/host_a0_$(corner).log) \
	  $(call tap_slack,irb_host,$(ECO_HOST),$(call eco_var,irb_host,$(corner)_LIB_FILES),$(corner),$(HOST_TAPS),,$(ECO_SLACK)/host_a1_$(corner).log))

# the same taps on the A0 layouts of the build in hand alone; the 1.2 GHz grade (make slack-taps-1200)
# has no A1 of its own, so this is the time that a metal-only respin of it would find there
TAP_SLACK = $(dir $(FLOW_BUILD))slack
.PHONY: slack-taps
slack-taps:
	mkdir -p $(TAP_SLACK)
	$(foreach corner,SLOW FAST, \
	  $(call tap_slack,irb_lane,$(ECO_A0_LANE),$(call orfs_var,irb_lane,$(corner)_LIB_FILES),$(corner),$(LANE_TAPS),$(LANE_TAP_PORTS),$(TAP_SLACK)/lane_$(corner).log) \
	  $(call tap_slack,irb_host,$(ECO_A0_HOST),$(call orfs_var,irb_host,$(corner)_LIB_FILES),$(corner),$(HOST_TAPS),,$(TAP_SLACK)/host_$(corner).log))

# each A1 netlist, scan held off, proved equal to the patched RTL by the step
# that A0 takes. the A1 synthesis does not guide the search: the A1 layouts
# descend from the A0 synthesis, and registers are paired by behaviour, so
# the lane's flag stands for u_output.multi_hit under its spare's name.
.PHONY: equiv-a1-lane equiv-a1-host
equiv-a1-lane equiv-a1-host: override FLOW_BUILD := $(ECO_FLOW)
equiv-a1-lane: $(ECO_LANE)/6_final.odb a1-sources
	$(call prove_equal,irb_lane,$(PROJECT_ROOT)/$(ECO_LANE)/6_final.odb,$(A1_LANE_RTL),core_clk,unhinted)

equiv-a1-host: $(ECO_HOST)/6_final.odb a1-sources
	$(call prove_equal,irb_host,$(PROJECT_ROOT)/$(ECO_HOST)/6_final.odb,$(A1_HOST_RTL),core_clk axi_clk,unhinted)

# spare cells in use by each change, and A1 against A0 on every layer through
# V0; each check is also run once on a bad input, where it must fail
SPARE_GATE_LIMIT := 30
ECO_CHECKS := build/a1/checks
ECO_LAYER_TECH = $(call orfs_var,irb_lane,KLAYOUT_TECH_FILE)
eco_lefs = $(call eco_var,$(1),TECH_LEF) $(call eco_var,$(1),SC_LEF) $(call eco_var,$(1),ADDITIONAL_LEFS)
spare_count = env CHECK_NAME=$(1) CHECK_CHANGE=$(2) CHECK_DEF=$(3) CHECK_LEFS="$(4)" CHECK_SPARE_PREFIX=$(SPARE_PREFIX) \
  CHECK_LIMIT=$(SPARE_GATE_LIMIT) $(PNR_EXE) -exit checks/spare_count.tcl
gds_xor = $(PYTHON_EXE) checks/gds_xor.py --name $(1) --technology $(ECO_LAYER_TECH) \
  --tech-lef $(call orfs_var,irb_lane,TECH_LEF) --threads $(ECO_THREADS) $(2) $(3)

.PHONY: check-spare-count check-gds-xor check-a1-cases run-spare-count-lane run-spare-count-host
check-spare-count:
	@mkdir -p $(ECO_CHECKS); status=0; \
	for level in lane host; do \
	  $(RUN_CHECK) spare_count_$$level gates $(SPARE_GATE_LIMIT) $(CHECK_SECONDS) $(ECO_CHECKS)/spare_count_$$level.log \
	    $(CHECKS_MAKE) run-spare-count-$$level || status=1; \
	done; \
	exit $$status

run-spare-count-lane: $(ECO_LANE)/6_final.odb
	$(call spare_count,spare_count_lane,b,$(ECO_LANE)/6_final.def,$(call eco_lefs,irb_lane))

run-spare-count-host: $(ECO_HOST)/6_final.odb
	$(call spare_count,spare_count_host,a,$(ECO_HOST)/6_final.def,$(call eco_lefs,irb_host))

check-gds-xor:
	@mkdir -p $(ECO_CHECKS); status=0; \
	for level in lane host; do \
	  $(RUN_CHECK) gds_xor_$$level layers 0 $(CHECK_SECONDS) $(ECO_CHECKS)/gds_xor_$$level.log \
	    $(CHECKS_MAKE) run-gds-xor-$$level || status=1; \
	done; \
	exit $$status

.PHONY: run-gds-xor-lane run-gds-xor-host
run-gds-xor-lane: $(ECO_LANE)/6_final.gds
	$(call gds_xor,lane,$(ECO_A0_LANE)/6_final.gds,$(ECO_LANE)/6_final.gds)

run-gds-xor-host: $(ECO_HOST)/6_final.gds
	$(call gds_xor,host,$(ECO_A0_HOST)/6_final.gds,$(ECO_HOST)/6_final.gds)

# the bad inputs: 31 spare gates in use, and the A0 lane's GDS with one cell
# moved by a site, made at run time. the target fails unless each check fails
# on its input with a result line that the case's .expect file, an extended
# regular expression, matches whole.
.PHONY: run-case-spare_count run-case-gds_xor
check-a1-cases:
	@mkdir -p $(ECO_CHECKS)/cases; status=0; \
	for name in spare_count_case gds_xor_case; do \
	  $(RUN_CHECK) $$name case 0 600 $(ECO_CHECKS)/cases/$$name.log \
	    $(CHECKS_MAKE) run-case-$${name%_case} > $(ECO_CHECKS)/cases/$$name.out && status=1; \
	  line=$$(grep '^CHECK ' $(ECO_CHECKS)/cases/$$name.out | sed -E 's/ \([0-9]+ s\)$$//'); \
	  if grep -q -x -E -f tests/cases/$$name.expect <<< "$$line"; then \
	    echo "case $$name: $$line, as expected"; \
	  else \
	    echo "case $$name: $$line, where the case expects $$(cat tests/cases/$$name.expect)"; status=1; \
	  fi; \
	done; \
	exit $$status

run-case-spare_count:
	mkdir -p $(ECO_CHECKS)/cases
	env CHECK_LEFS="$(CASE_LEFS)" CHECK_NETLIST=tests/cases/spare_count_bad_lane.v CHECK_LEVEL=irb_lane \
	  CHECK_DEF=$(ECO_CHECKS)/cases/spare_count_bad_lane.def $(PNR_EXE) -exit checks/case_def.tcl
	$(call spare_count,spare_count_case,b,$(ECO_CHECKS)/cases/spare_count_bad_lane.def,$(CASE_LEFS))

run-case-gds_xor:
	mkdir -p $(ECO_CHECKS)/cases
	$(PYTHON_EXE) tests/cases/gds_xor_moved_cell.py $(call orfs_var,irb_lane,SC_LEF) $(ECO_A0_LANE)/6_final.gds \
	  $(ECO_CHECKS)/cases/moved_cell.gds
	$(call gds_xor,case,$(ECO_A0_LANE)/6_final.gds,$(ECO_CHECKS)/cases/moved_cell.gds)

# the project's own checks on the A1 layouts, as on A0, and the checks of A1 against A0
.PHONY: own-checks-a1
own-checks-a1:
	status=0; \
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) CHECKS_BUILD=$(ECO_CHECKS)/own BENCH_ROOT=$(A1_SRC)/ own-checks || status=1; \
	$(MAKE) --no-print-directory check-spare-count check-gds-xor || status=1; \
	$(MAKE) --no-print-directory equiv-a1-lane || status=1; \
	$(MAKE) --no-print-directory equiv-a1-host || status=1; \
	exit $$status

# the A1 top's views, as the lane's above, read with the A1 lane's views; private,
# so that the A1 top's own stages, made first when stale, keep their settings
ECO_HOST_VIEWS := $(addprefix $(ECO_HOST)/,irb_host.lef irb_host_slow.lib irb_host_typical.lib irb_host_fast.lib)

.PHONY: views-a1-host
views-a1-host: $(ECO_HOST_VIEWS)
$(ECO_HOST_VIEWS): override private FLOW_BUILD := $(ECO_FLOW)
$(ECO_HOST_VIEWS): override private LANE_RESULTS := $(PROJECT_ROOT)/$(ECO_LANE)
$(ECO_HOST_VIEWS) &: $(ECO_HOST)/6_final.odb $(ECO_LANE_VIEWS) flow/scripts/block_views.tcl constraints/irb_host_func.sdc
	$(call block_view,irb_host,slow,$(call eco_var,irb_host,SLOW_LIB_FILES),1)
	$(call block_view,irb_host,typical,$(call eco_var,irb_host,TYPICAL_LIB_FILES),0)
	$(call block_view,irb_host,fast,$(call eco_var,irb_host,FAST_LIB_FILES),0)
