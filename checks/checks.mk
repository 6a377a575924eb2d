# the project's own checks beside sign-off: make own-checks, or one check-* target. the layout checks
# read the databases of CHECKS_STAGE, the routed 6_final or an earlier stage

CHECKS_BUILD := build/checks
CHECKS_STAGE ?= 6_final
CHECKS_VIEWS = $(CHECKS_BUILD)/$(CHECKS_STAGE)
CHECKS_LOGS = $(CHECKS_BUILD)/logs
CHECK_SECONDS ?= 1800
SPARE_PREFIX ?= spare_
LANE_SPEF ?= $(call results,irb_lane)/$(CHECKS_STAGE).spef
HOST_SPEF ?= $(call results,irb_host)/$(CHECKS_STAGE).spef
RUN_CHECK := checks/run_check.sh
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# limits of the specification; the 1.2 GHz grade keeps them but for the skew, 10% of its period, and
# the derivative keeps them all
CORE_PERIOD_NS := $(if $(filter _1200,$(GRADE)),0.833,0.943)
SLVT_SHARE_LIMIT := 35
SPARE_AREA_LIMIT := 2
IDLE_RATIO_LIMIT := 15

# the four-state simulator's run command comes from the tool layer
SIMULATE ?=
need_simulator = $(if $(strip $(SIMULATE)),,$(error no simulator command: SIMULATE is not set))

CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS_RVT := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v))
CELL_MODELS := $(CELL_MODELS_RVT) $(CHECKS_BUILD)/cells/asap7_L.v $(CHECKS_BUILD)/cells/asap7_SL.v
SRAM_MODELS := $(sort $(wildcard rtl/models/*.sv))

level_lefs = $(call orfs_var,$(1),TECH_LEF) $(call orfs_var,$(1),SC_LEF) $(call orfs_var,$(1),ADDITIONAL_LEFS)
# Liberty of both levels at one corner (WC, BC or TC), with the SRAMs' views and without the lane's own
corner_libs = $(sort $(foreach level,irb_lane irb_host,$(call orfs_var,$(level),$(1)_NLDM_LIB_FILES) \
  $(filter-out %/irb_lane_slow.lib %/irb_lane_fast.lib %/irb_lane_typical.lib,$(call orfs_var,$(level),ADDITIONAL_LIBS))))
views = env CHECK_STAGE=$(CHECKS_STAGE) CHECK_VIEWS=$(CHECKS_VIEWS) PNR_EXE="$(PNR_EXE)" \
  RESULTS=$(call results,$(1)) LEFS="$(call level_lefs,$(1))" checks/views.sh $(1)

.PHONY: own-checks check-scan-shift check-xprop-reset check-flat-timing check-slvt-share check-spare-area check-idle-ratio

# every check, each with its own result line, then a summary
OWN_CHECKS := check-scan-shift check-xprop-reset check-flat-timing check-slvt-share check-spare-area check-idle-ratio
own-checks:
	@mkdir -p $(CHECKS_LOGS); status=0; \
	for target in $(OWN_CHECKS); do \
	  $(CHECKS_MAKE) -s $$target | tee $(CHECKS_LOGS)/$$target.out || status=1; \
	done; \
	cat $(addprefix $(CHECKS_LOGS)/,$(addsuffix .out,$(OWN_CHECKS))) | grep '^CHECK ' > $(CHECKS_LOGS)/summary.txt || true; \
	echo; echo "own checks on $(CHECKS_STAGE):"; cat $(CHECKS_LOGS)/summary.txt; \
	echo "$$(grep -c '^CHECK [a-z_]* PASS' $(CHECKS_LOGS)/summary.txt) passed, $$(grep -c '^CHECK [a-z_]* FAIL' $(CHECKS_LOGS)/summary.txt) failed"; \
	exit $$status

# the kit models its RVT cells alone, so LVT and SLVT cells get run-time copies under their own names
$(CHECKS_BUILD)/cells/asap7_%.v: $(CELL_MODELS_RVT)
	mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# scan shift through every chain, of the lane alone and of the block with its lanes
check-scan-shift:
	@status=0; \
	for level in lane host; do \
	  $(RUN_CHECK) scan_shift_$$level failed_chains 0 $(CHECK_SECONDS) $(CHECKS_LOGS)/scan_shift_$$level.log \
	    $(CHECKS_MAKE) run-scan-shift-$$level || status=1; \
	done; \
	exit $$status

.PHONY: run-scan-shift-lane run-scan-shift-host
run-scan-shift-lane: $(CELL_MODELS)
	$(need_simulator)
	$(call views,irb_lane)
	$(SIMULATE) -top scan_shift_tb +nospecify $(CELL_MODELS) $(SRAM_MODELS) $(CHECKS_VIEWS)/irb_lane.v \
	  checks/scan_shift_tb.sv +chains=$(CHECKS_VIEWS)/irb_lane_chains.txt

run-scan-shift-host: $(CELL_MODELS)
	$(need_simulator)
	$(call views,irb_lane)
	$(call views,irb_host)
	$(SIMULATE) -top scan_shift_tb +nospecify +define+SCAN_HOST $(CELL_MODELS) $(SRAM_MODELS) \
	  $(CHECKS_VIEWS)/irb_lane.v $(CHECKS_VIEWS)/irb_host.v checks/scan_shift_tb.sv +chains=$(CHECKS_VIEWS)/irb_host_chains.txt

# control outputs known after the specified reset pulse from an unknown state, on the RTL and the synthesized netlist
check-xprop-reset:
	@status=0; \
	for view in rtl synth; do \
	  $(RUN_CHECK) xprop_reset_$$view unknown_outputs 0 $(CHECK_SECONDS) $(CHECKS_LOGS)/xprop_reset_$$view.log \
	    $(CHECKS_MAKE) run-xprop-reset-$$view || status=1; \
	done; \
	exit $$status

.PHONY: run-xprop-reset-rtl run-xprop-reset-synth
run-xprop-reset-rtl:
	$(need_simulator)
	$(SIMULATE) -top xprop_reset_tb +nospecify $(CELL_MODELS_RVT) $(HOST_RTL) $(SRAM_MODELS) checks/xprop_reset_tb.sv

run-xprop-reset-synth: $(CELL_MODELS)
	$(need_simulator)
	for netlist in $(LANE_NETLIST) $(HOST_NETLIST); do \
	  test -f $$netlist || { echo "missing input $$netlist (make synth-lane synth-host)"; exit 1; }; \
	done
	$(SIMULATE) -top xprop_reset_tb +nospecify +define+NETLIST $(CELL_MODELS) $(SRAM_MODELS) \
	  $(LANE_NETLIST) $(HOST_NETLIST) checks/xprop_reset_tb.sv

# setup and hold across both levels, each mode and corner in a session of its own
check-flat-timing:
	@$(RUN_CHECK) flat_timing ps 0 $(CHECK_SECONDS) $(CHECKS_LOGS)/flat_timing.log \
	  $(CHECKS_MAKE) run-flat-timing

.PHONY: run-flat-timing
run-flat-timing:
	$(call views,irb_lane)
	$(call views,irb_host)
	env CHECK_LANE_NETLIST=$(CHECKS_VIEWS)/irb_lane.v CHECK_HOST_NETLIST=$(CHECKS_VIEWS)/irb_host.v \
	  CHECK_LANE_SPEF=$(LANE_SPEF) CHECK_HOST_SPEF=$(HOST_SPEF) \
	  CHECK_SLOW_LIBS="$(call corner_libs,WC)" CHECK_FAST_LIBS="$(call corner_libs,BC)" \
	  CHECK_FUNC_SDC=$(call level_sdc,irb_host,func) CHECK_SHIFT_SDC=$(call level_sdc,irb_host,shift) \
	  CHECK_OUT=$(CHECKS_BUILD)/flat_timing TIMER="$(PNR_EXE) -threads $(PNR_THREADS)" checks/flat_timing.sh

# insertion delay, balance between the levels and skew between flops of the flat block's clock trees
# in func, from one session a corner that the five results share
OWN_CHECKS += check-clock-tree
CLOCK_TREE_OUT = $(CHECKS_BUILD)/clock_tree
CLOCK_TREE_RESULTS := clock_insertion_lane clock_insertion_block clock_balance clock_axi_balance clock_skew
LANE_INSERTION_LIMIT := 300
BLOCK_INSERTION_LIMIT := 550
CLOCK_BALANCE_LIMIT := 30
CLOCK_SKEW_LIMIT := $(if $(filter _1200,$(GRADE)),83,94)
limit_clock_insertion_lane = $(LANE_INSERTION_LIMIT)
limit_clock_insertion_block = $(BLOCK_INSERTION_LIMIT)
limit_clock_balance = -$(CLOCK_BALANCE_LIMIT) to $(CLOCK_BALANCE_LIMIT)
limit_clock_axi_balance = -$(CLOCK_BALANCE_LIMIT) to $(CLOCK_BALANCE_LIMIT)
limit_clock_skew = $(CLOCK_SKEW_LIMIT)
clock_tree = env TIMER="$(PNR_EXE) -threads $(1)" CHECK_SLOW_LIBS="$(call corner_libs,WC)" CHECK_FAST_LIBS="$(call corner_libs,BC)" \
  LANE_INSERTION_LIMIT=$(LANE_INSERTION_LIMIT) BLOCK_INSERTION_LIMIT=$(BLOCK_INSERTION_LIMIT) \
  CLOCK_BALANCE_LIMIT=$(CLOCK_BALANCE_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)

.PHONY: check-clock-tree run-clock-tree
check-clock-tree:
	@rm -f $(CLOCK_TREE_OUT)/slow.log $(CLOCK_TREE_OUT)/fast.log; status=0; \
	$(foreach result,$(CLOCK_TREE_RESULTS),$(RUN_CHECK) $(result) ps "$(limit_$(result))" $(CHECK_SECONDS) \
	  $(CHECKS_LOGS)/$(result).log $(CHECKS_MAKE) run-clock-tree CLOCK_TREE_RESULT=$(result) || status=1;) \
	exit $$status

run-clock-tree:
	$(call views,irb_lane)
	$(call views,irb_host)
	$(call clock_tree,$(PNR_THREADS)) CHECK_LANE_NETLIST=$(CHECKS_VIEWS)/irb_lane.v CHECK_HOST_NETLIST=$(CHECKS_VIEWS)/irb_host.v \
	  CHECK_LANE_SPEF=$(LANE_SPEF) CHECK_HOST_SPEF=$(HOST_SPEF) CHECK_SDC=$(call level_sdc,irb_host,func) \
	  CHECK_OUT=$(CLOCK_TREE_OUT) checks/clock_tree.sh $(CLOCK_TREE_RESULT)

# share of SLVT cells and of spare cell area, each level on its own
check-slvt-share:
	@status=0; \
	for level in lane host; do \
	  $(RUN_CHECK) slvt_share_$$level % $(SLVT_SHARE_LIMIT) $(CHECK_SECONDS) $(CHECKS_LOGS)/slvt_share_$$level.log \
	    $(CHECKS_MAKE) run-slvt-share-$$level || status=1; \
	done; \
	exit $$status

check-spare-area:
	@status=0; \
	for level in lane host; do \
	  $(RUN_CHECK) spare_area_$$level % $(SPARE_AREA_LIMIT) $(CHECK_SECONDS) $(CHECKS_LOGS)/spare_area_$$level.log \
	    $(CHECKS_MAKE) run-spare-area-$$level || status=1; \
	done; \
	exit $$status

run-slvt-share-%:
	$(call views,irb_$*)
	env CHECK_LEVEL=irb_$* CHECK_DEF=$(CHECKS_VIEWS)/irb_$*.def CHECK_LEFS="$(call level_lefs,irb_$*)" \
	  CHECK_LIMIT=$(SLVT_SHARE_LIMIT) $(PNR_EXE) -exit checks/slvt_share.tcl

run-spare-area-%:
	$(call views,irb_$*)
	env CHECK_LEVEL=irb_$* CHECK_DEF=$(CHECKS_VIEWS)/irb_$*.def CHECK_LEFS="$(call level_lefs,irb_$*)" \
	  CHECK_LIMIT=$(SPARE_AREA_LIMIT) CHECK_SPARE_PREFIX=$(SPARE_PREFIX) $(PNR_EXE) -exit checks/spare_area.tcl

# idle standard-cell power against full load, from the workload run's windows on the routed netlist
check-idle-ratio:
	@$(RUN_CHECK) idle_ratio % $(IDLE_RATIO_LIMIT) $(CHECK_SECONDS) $(CHECKS_LOGS)/idle_ratio.log \
	  $(CHECKS_MAKE) run-idle-ratio

# the testbench and model come from BENCH_ROOT, a revision's source tree ending in a slash; A1's
# workload traps the misses that A0's model floods, so its run needs the patched copy
BENCH_ROOT ?=

.PHONY: run-idle-ratio
run-idle-ratio: $(CELL_MODELS)
	$(need_simulator)
	$(call views,irb_lane)
	$(call views,irb_host)
	env SIMULATE="$(SIMULATE)" CHECK_OUT=$(CHECKS_BUILD)/idle_ratio CHECK_PERIOD_NS=$(CORE_PERIOD_NS) \
	  MODEL_FILES="$(CELL_MODELS) $(SRAM_MODELS)" \
	  BENCH_FILES="$(addprefix $(BENCH_ROOT),rtl/common/irb_pkg.sv $(filter-out rtl/%,$(shell cat $(BENCH_ROOT)tb/irb_host_tb.f)))" \
	  CHECK_LANE_NETLIST=$(CHECKS_VIEWS)/irb_lane.v CHECK_HOST_NETLIST=$(CHECKS_VIEWS)/irb_host.v checks/power_windows.sh
	env TIMER="$(PNR_EXE) -threads $(PNR_THREADS)" CHECK_OUT=$(CHECKS_BUILD)/idle_ratio CHECK_LIMIT=$(IDLE_RATIO_LIMIT) \
	  CHECK_LANE_NETLIST=$(CHECKS_VIEWS)/irb_lane.v CHECK_HOST_NETLIST=$(CHECKS_VIEWS)/irb_host.v \
	  CHECK_LANE_SPEF=$(LANE_SPEF) CHECK_HOST_SPEF=$(HOST_SPEF) CHECK_TYPICAL_LIBS="$(call corner_libs,TC)" \
	  CHECK_SDC=$(call level_sdc,irb_host,func) \
	  CHECK_LOAD_VCD=$(CHECKS_BUILD)/idle_ratio/load.vcd CHECK_IDLE_VCD=$(CHECKS_BUILD)/idle_ratio/idle.vcd checks/idle_ratio.sh

# each check on a bad input kept in tests/cases, where it must fail with the result line of the
# case's .expect file
CASES := tests/cases
CASES_BUILD := $(CHECKS_BUILD)/cases
CASE_LEFS = $(call orfs_var,irb_lane,TECH_LEF) $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef))
OWN_CASES := scan_shift_lane xprop_reset_rtl flat_timing slvt_share_lane spare_area_lane idle_ratio
case_def = env CHECK_LEFS="$(CASE_LEFS)" CHECK_NETLIST=$(CASES)/$(1).v CHECK_LEVEL=irb_lane CHECK_DEF=$(CASES_BUILD)/$(1).def \
  $(PNR_EXE) -exit checks/case_def.tcl > $(CASES_BUILD)/$(1).def.log 2>&1

.PHONY: own-checks-cases
own-checks-cases: $(CELL_MODELS)
	@mkdir -p $(CASES_BUILD); status=0; \
	for name in $(OWN_CASES); do \
	  $(RUN_CHECK) $$name case 0 600 $(CASES_BUILD)/$$name.log $(CHECKS_MAKE) run-case-$$name > $(CASES_BUILD)/$$name.out || true; \
	  line=$$(grep '^CHECK ' $(CASES_BUILD)/$$name.out | sed -E 's/ \([0-9]+ s\)$$//'); \
	  if [ "$$line" = "$$(cat $(CASES)/$$name.expect)" ]; then \
	    echo "case $$name: $$line, as expected"; \
	  else \
	    echo "case $$name: $$line, where the case expects $$(cat $(CASES)/$$name.expect)"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: run-case-scan_shift_lane run-case-xprop_reset_rtl run-case-flat_timing
.PHONY: run-case-slvt_share_lane run-case-spare_area_lane run-case-idle_ratio
run-case-scan_shift_lane:
	$(need_simulator)
	$(call case_def,scan_shift_bad_lane)
	env CHECK_LEVEL=irb_lane CHECK_DEF=$(CASES_BUILD)/scan_shift_bad_lane.def CHECK_LEFS="$(CASE_LEFS)" \
	  CHECK_CHAINS=$(CASES_BUILD)/scan_shift_bad_lane_chains.txt $(PNR_EXE) -exit checks/scan_chains.tcl
	env CHECK_DEF=$(CASES_BUILD)/scan_shift_bad_lane.def CHECK_LEFS="$(CASE_LEFS)" \
	  CHECK_NETLIST=$(CASES_BUILD)/scan_shift_bad_lane_netlist.v $(PNR_EXE) -exit checks/netlist.tcl
	$(SIMULATE) -top scan_shift_tb +nospecify $(CELL_MODELS) $(CASES_BUILD)/scan_shift_bad_lane_netlist.v \
	  checks/scan_shift_tb.sv +chains=$(CASES_BUILD)/scan_shift_bad_lane_chains.txt

run-case-xprop_reset_rtl:
	$(need_simulator)
	$(SIMULATE) -top xprop_reset_tb +nospecify $(CASES)/xprop_reset_bad_host.sv checks/xprop_reset_tb.sv

run-case-flat_timing:
	env CHECK_LANE_NETLIST=$(CASES)/flat_timing_slow_lane.v CHECK_HOST_NETLIST=$(CASES)/flat_timing_host.v \
	  CHECK_LANE_SPEF=$(CASES)/flat_timing_slow_lane.spef CHECK_HOST_SPEF=$(CASES)/flat_timing_host.spef \
	  CHECK_SLOW_LIBS="$(call corner_libs,WC)" CHECK_FAST_LIBS="$(call corner_libs,BC)" \
	  CHECK_FUNC_SDC=$(CASES)/flat_timing_slow_lane.sdc CHECK_SHIFT_SDC=$(CASES)/flat_timing_slow_lane.sdc \
	  CHECK_OUT=$(CASES_BUILD)/flat_timing TIMER="$(PNR_EXE) -threads 2" checks/flat_timing.sh

# a lane clocked eight buffers later than the top's own registers, which exchange data with its flop
OWN_CASES += clock_balance clock_skew
.PHONY: run-case-clock_balance run-case-clock_skew
run-case-clock_balance run-case-clock_skew: run-case-%:
	rm -f $(CASES_BUILD)/clock_tree/slow.log $(CASES_BUILD)/clock_tree/fast.log
	$(call clock_tree,2) CHECK_LANE_NETLIST=$(CASES)/clock_tree_late_lane.v CHECK_HOST_NETLIST=$(CASES)/clock_tree_host.v \
	  CHECK_LANE_SPEF=$(CASES)/clock_tree_late_lane.spef CHECK_HOST_SPEF=$(CASES)/clock_tree_host.spef \
	  CHECK_SDC=$(CASES)/clock_tree.sdc CHECK_OUT=$(CASES_BUILD)/clock_tree checks/clock_tree.sh $*

run-case-slvt_share_lane run-case-spare_area_lane: run-case-%_lane:
	$(call case_def,cell_share_bad_lane)
	env CHECK_LEVEL=irb_lane CHECK_DEF=$(CASES_BUILD)/cell_share_bad_lane.def CHECK_LEFS="$(CASE_LEFS)" \
	  CHECK_LIMIT=$(if $(filter slvt_share,$*),$(SLVT_SHARE_LIMIT),$(SPARE_AREA_LIMIT)) CHECK_SPARE_PREFIX=$(SPARE_PREFIX) \
	  $(PNR_EXE) -exit checks/$*.tcl

run-case-idle_ratio:
	env TIMER="$(PNR_EXE) -threads 2" CHECK_OUT=$(CASES_BUILD)/idle_ratio CHECK_LIMIT=$(IDLE_RATIO_LIMIT) \
	  CHECK_LANE_NETLIST=$(CASES)/flat_timing_slow_lane.v CHECK_HOST_NETLIST=$(CASES)/flat_timing_host.v \
	  CHECK_LANE_SPEF=$(CASES)/flat_timing_slow_lane.spef CHECK_HOST_SPEF=$(CASES)/flat_timing_host.spef \
	  CHECK_TYPICAL_LIBS="$(call corner_libs,TC)" CHECK_SDC=$(CASES)/flat_timing_slow_lane.sdc \
	  CHECK_LOAD_VCD=$(CASES)/idle_ratio_busy_load.vcd CHECK_IDLE_VCD=$(CASES)/idle_ratio_busy_idle.vcd checks/idle_ratio.sh

# a hand-off SDC that must stand alone, which make handoff runs on every SDC that it writes:
# $(call sdc_alone,NAME,SDC,TOP,NETLISTS,SLOW LIBS,FAST LIBS,LOG FOLDER)
sdc_alone = env CHECK_NAME=$(1) CHECK_SDC=$(2) CHECK_TOP=$(3) CHECK_NETLISTS="$(4)" CHECK_SLOW_LIBS="$(5)" \
  CHECK_FAST_LIBS="$(6)" CHECK_OUT=$(7) TIMER="$(PNR_EXE)" checks/sdc_alone.sh

# the committed kind of lane SDC on a small lane netlist
OWN_CASES += sdc_alone_case
.PHONY: run-case-sdc_alone_case check-sdc-alone-case
run-case-sdc_alone_case:
	$(call sdc_alone,sdc_alone_case,$(CASES)/sdc_alone_bad_lane.sdc,irb_lane,$(CASES)/flat_timing_slow_lane.v, \
	  $(call orfs_var,irb_lane,SLOW_LIB_FILES),$(call orfs_var,irb_lane,FAST_LIB_FILES),$(CASES_BUILD)/sdc_alone)

check-sdc-alone-case:
	@$(CHECKS_MAKE) own-checks-cases OWN_CASES=sdc_alone_case

# the top's part of each lane port class on the routed top at SS, against the budgets of the lane's
# constraints. its result line names the worst class, which run_check.sh does not read, so the time
# limit and the verdict are kept here
LANE_BUDGETS_LOG = $(CHECKS_LOGS)/lane_budgets.log

.PHONY: lane-budgets
lane-budgets:
	@mkdir -p $(CHECKS_LOGS); status=0; \
	timeout --kill-after=30 $(CHECK_SECONDS) env BUDGET_DB=$(call results,irb_host)/6_final.odb \
	  BUDGET_SPEF=$(call results,irb_host)/6_final.spef \
	  BUDGET_LIBS="$(call corner_libs,WC) $(call results,irb_lane)/irb_lane_slow.lib" \
	  BUDGET_INSERTION=$(call results,irb_lane)/irb_lane_slow.insertion \
	  BUDGET_SDC=$(call level_sdc,irb_host,func) BUDGET_LANE_SDC=$(call level_sdc,irb_lane,func) \
	  $(PNR_EXE) -threads $(PNR_THREADS) -exit flow/scripts/lane_budgets.tcl > $(LANE_BUDGETS_LOG) 2>&1 || status=$$?; \
	sed -n '/^class /,$$p' $(LANE_BUDGETS_LOG) | grep -v '^CHECK ' || true; \
	line=$$(grep -E '^CHECK lane_budgets (PASS|FAIL)' $(LANE_BUDGETS_LOG) | tail -n 1 || true); \
	if [ "$$status" -eq 124 ] || [ "$$status" -eq 137 ]; then \
	  line="CHECK lane_budgets FAIL: timed out after $(CHECK_SECONDS) s"; \
	elif [ -z "$$line" ]; then \
	  last=$$(grep -v -E '^\[(INFO|WARNING)|^[[:space:]]*$$' $(LANE_BUDGETS_LOG) | tail -n 1 || true); \
	  line="CHECK lane_budgets FAIL: no result line, exit $$status: $${last:-empty log}"; \
	fi; \
	echo "$$line"; \
	case "$$line" in "CHECK lane_budgets PASS "*) exit $$status ;; *) exit 1 ;; esac

# the derivative's lane budgets were derived from its own top, so the check is one of its own checks;
# release 1.1 and the grade, whose budgets came before their tops, are listed as weaknesses instead
ifeq ($(GRADE),_2way)
OWN_CHECKS += lane-budgets
endif

# four lanes of a small timing view around four registers, against the lane's constraints with the
# budget of the responses cut. the check's line is recast for run_check.sh, and only while mrsp is the
# class that fails
OWN_CASES += lane_budgets_cut
.PHONY: run-case-lane_budgets_cut
run-case-lane_budgets_cut:
	mkdir -p $(CASES_BUILD)
	env CASE_LEFS="$(CASE_LEFS) $(CASES)/lane_budgets_lane.lef" CASE_NETLIST=$(CASES)/lane_budgets_host.v \
	  CASE_DB=$(CASES_BUILD)/lane_budgets_host.odb $(PNR_EXE) -exit $(CASES)/lane_budgets_db.tcl \
	  > $(CASES_BUILD)/lane_budgets_host.log 2>&1
	env BUDGET_DB=$(CASES_BUILD)/lane_budgets_host.odb BUDGET_SPEF=$(CASES)/lane_budgets_host.spef \
	  BUDGET_LIBS="$(call corner_libs,WC) $(CASES)/lane_budgets_lane.lib" BUDGET_INSERTION=$(CASES)/lane_budgets_lane.insertion \
	  BUDGET_SDC=$(CASES)/lane_budgets_host.sdc BUDGET_LANE_SDC=$(CASES)/lane_budgets_cut_lane.sdc \
	  $(PNR_EXE) -threads 2 -exit flow/scripts/lane_budgets.tcl > $(CASES_BUILD)/lane_budgets_cut.check.log 2>&1 || true
	@grep -v -E '^\[(INFO|WARNING)|^CHECK ' $(CASES_BUILD)/lane_budgets_cut.check.log || true
	@sed -n -E 's/^CHECK lane_budgets (PASS|FAIL) worst margin (-?[0-9.]+) ps \(mrsp\)$$/CHECK lane_budgets_cut \1 \2 ps (limit 0)/p' \
	  $(CASES_BUILD)/lane_budgets_cut.check.log
