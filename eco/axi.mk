# AXI reset fix of every top: release 1.1's A0 and A1, the 1.2 GHz grade and the two-way derivative.
# Each level's sources are its own with eco/axi/ patched in, its top is synthesized again for the
# equivalence proof, and one metal-only change on its routed top gives the layout, finished by the
# flow's own steps in build/axi/LEVEL/flow beside a link to that level's lane.

AXI_BUILD := build/axi
AXI_PATCHES := eco/axi/rtl.patch eco/axi/tb.patch
AXI_LEVELS := a0 a1 1200 2way
AXI_THREADS ?= 4

# sources: release 1.1's with the fix (A0 and the grade), A1's, and the derivative's
AXI_SOURCES_a0 := $(AXI_PATCHES)
# A1's and the derivative's top benches already hold twelve runs, sign-off's limit, so there the
# reset_axi run goes on into the new cases
AXI_SOURCES_a1 := $(A1_PATCHES) $(AXI_PATCHES) eco/axi/tb_reset_axi.patch
AXI_SOURCES_2way := $(A1_PATCHES) derivative/adj_ways.patch derivative/tb.patch $(AXI_PATCHES) eco/axi/tb_reset_axi.patch

define axi_sources
$(AXI_BUILD)/$(1)/src/.patched: $(AXI_SOURCES_$(1)) $(A1_INPUTS)
	rm -rf $(AXI_BUILD)/$(1)/src
	mkdir -p $(AXI_BUILD)/$(1)/src
	cp -r rtl tb model designs $(AXI_BUILD)/$(1)/src/
	for patch in $(AXI_SOURCES_$(1)); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(AXI_BUILD)/$(1)/src < $$$$patch || exit 1; \
	done
	touch $$@
endef
$(foreach sources,a0 a1 2way,$(eval $(call axi_sources,$(sources))))

.PHONY: axi-sources
axi-sources: $(foreach sources,a0 a1 2way,$(AXI_BUILD)/$(sources)/src/.patched)

# A1 with the fix is also compared with A0 itself
AXI_XOR_A0_a1 := build/flow/irb_host/results/asap7/irb_host/base

# one level: $(call axi_level,LEVEL,GRADE,SOURCES,UNFIXED LANE FLOW FOLDER,UNFIXED TOP RESULTS,LANE VIEWS TARGET,
# SIGN-OFF CONFIGURATION,HAND-OFF FOLDER)
define axi_level
AXI_HOST_$(1) := $(AXI_BUILD)/$(1)/flow/irb_host/results/asap7/irb_host/base
axi_make_$(1) = $$(MAKE) --no-print-directory GRADE=$(2) FLOW_BUILD=$(AXI_BUILD)/$(1)/flow \
  SOURCE_ROOT=$(AXI_BUILD)/$(3)/src/ AXI_BASE=$(5)

$(AXI_BUILD)/$(1)/flow/irb_lane:
	mkdir -p $(AXI_BUILD)/$(1)/flow
	ln -sfn $(PROJECT_ROOT)/$(4) $$@

$$(AXI_HOST_$(1))/1_2_yosys.v: $(AXI_BUILD)/$(3)/src/.patched | $(AXI_BUILD)/$(1)/flow/irb_lane
	$$(MAKE) --no-print-directory $(6)
	$$(axi_make_$(1)) axi-netlist

$$(AXI_HOST_$(1))/5_route.odb: $(5)/6_final.odb $(5)/6_final.spef eco/axi_host.tcl eco/spare_eco.tcl | $(AXI_BUILD)/$(1)/flow/irb_lane
	$$(axi_make_$(1)) axi-change

$$(AXI_HOST_$(1))/6_final.odb: $$(AXI_HOST_$(1))/5_route.odb
	$$(axi_make_$(1)) AXI_TARGETS=do-finish axi-flow

$$(AXI_HOST_$(1))/6_final.gds: $$(AXI_HOST_$(1))/6_final.odb
	$$(axi_make_$(1)) AXI_TARGETS=do-gds axi-flow

.PHONY: axi-$(1) early-axi-$(1) signoff-axi-$(1) own-checks-axi-$(1) axi-handoff-$(1)
axi-$(1): $$(AXI_HOST_$(1))/1_2_yosys.v $$(AXI_HOST_$(1))/6_final.gds

axi-handoff-$(1): axi-$(1)
	$$(axi_make_$(1)) AXI_HANDOFF=$(8) axi-views axi-handoff

early-axi-$(1): $$(AXI_HOST_$(1))/1_2_yosys.v
	$$(SIGNOFF) run signoff/$(7).toml --early $$(AXI_HOST_$(1))/1_2_yosys.v --out $$(SIGNOFF_BUILD)/$(7).early -j $$(SIGNOFF_CORES)

signoff-axi-$(1):
	$$(SIGNOFF) run signoff/$(7).toml --record -j $$(SIGNOFF_CORES)

# the own checks of both levels with the fixed top, then the fix's spare gates, the layers through V0
# against the unfixed top and the top's netlist against the fixed RTL
own-checks-axi-$(1):
	mkdir -p $(AXI_BUILD)/$(1)/checks
	status=0; \
	$$(axi_make_$(1)) CHECKS_BUILD=$(AXI_BUILD)/$(1)/checks/own SIGN_BUILD=$(AXI_BUILD)/$(1)/sign \
	  BENCH_ROOT=$(AXI_BUILD)/$(3)/src/ own-checks || status=1; \
	$$(RUN_CHECK) spare_count_axi_$(1) gates $$(SPARE_GATE_LIMIT) $$(CHECK_SECONDS) $(AXI_BUILD)/$(1)/checks/spare_count.log \
	  $$(axi_make_$(1)) AXI_CHECK=spare_count_axi_$(1) axi-spare-count || status=1; \
	$$(RUN_CHECK) gds_xor_axi_$(1) layers 0 $$(CHECK_SECONDS) $(AXI_BUILD)/$(1)/checks/gds_xor.log \
	  $$(call gds_xor,axi_$(1),$(5)/6_final.gds,$$(AXI_HOST_$(1))/6_final.gds) || status=1; \
	$$(if $$(AXI_XOR_A0_$(1)),$$(RUN_CHECK) gds_xor_axi_$(1)_a0 layers 0 $$(CHECK_SECONDS) $(AXI_BUILD)/$(1)/checks/gds_xor_a0.log \
	  $$(call gds_xor,axi_$(1)_a0,$$(AXI_XOR_A0_$(1))/6_final.gds,$$(AXI_HOST_$(1))/6_final.gds) || status=1;) \
	$$(axi_make_$(1)) axi-equiv || status=1; \
	exit $$$$status
endef
$(eval $(call axi_level,a0,,a0,build/flow/irb_lane,build/flow/irb_host/results/asap7/irb_host/base,views-lane,irb_host_axi,A0))
$(eval $(call axi_level,a1,,a1,build/a1/flow/irb_lane,build/a1/flow/irb_host/results/asap7/irb_host/base,views-a1-lane,irb_host_a1_axi,A1))
$(eval $(call axi_level,1200,_1200,a0,build/g1200/flow/irb_lane,build/g1200/flow/irb_host/results/asap7/irb_host/base,views-lane-1200,irb_host_1200_axi,1200))
$(eval $(call axi_level,2way,_2way,2way,build/2way/flow/irb_lane,build/2way/flow/irb_host/results/asap7/irb_host/base,views-lane-2way,irb_host_2way_axi,2way))

.PHONY: axi-layouts
axi-layouts: $(addprefix axi-,$(AXI_LEVELS))

# the steps of one level, run by the rules above with its GRADE, FLOW_BUILD, SOURCE_ROOT and AXI_BASE
.PHONY: axi-netlist axi-change axi-flow axi-spare-count axi-equiv axi-views axi-handoff
axi-netlist:
	$(call synthesize,irb_host,$(HOST_RTL),$(call level_sdc,irb_host,func),irb_lane)

axi-change:
	mkdir -p $(call results,irb_host) $(call logs,irb_host) $(call reports,irb_host)
	cp $(AXI_BASE)/6_final.sdc $(call results,irb_host)/5_route.sdc
	env ECO_SLOW_LIBS="$(call orfs_var,irb_host,SLOW_LIB_FILES)" ECO_FAST_LIBS="$(call orfs_var,irb_host,FAST_LIB_FILES)" \
	  ECO_DB=$(AXI_BASE)/6_final.odb ECO_SPEF=$(AXI_BASE)/6_final.spef ECO_SDC=$(call level_sdc,irb_host,func) \
	  ECO_ROUTING_TCL=$(call orfs_var,irb_host,PRE_GLOBAL_ROUTE_TCL) \
	  MIN_ROUTING_LAYER=$(call orfs_var,irb_host,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call orfs_var,irb_host,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call orfs_var,irb_host,MIN_CLK_ROUTING_LAYER) \
	  ECO_DRC_REPORT=$(call reports,irb_host)/5_route_drc.rpt ECO_OUT=$(call results,irb_host)/5_route.odb \
	  $(PNR_EXE) -threads $(AXI_THREADS) -exit eco/axi_host.tcl 2>&1 | tee $(call logs,irb_host)/5_eco.log

axi-spare-count:
	$(call spare_count,$(AXI_CHECK),axi,$(call results,irb_host)/6_final.def,$(call level_lefs,irb_host))

axi-equiv:
	$(call prove_equal,irb_host,$(call results,irb_host)/6_final.odb,$(HOST_RTL),core_clk axi_clk,unhinted)

axi-views:
	$(call block_view,irb_host,slow,$(call orfs_var,irb_host,SLOW_LIB_FILES),1)
	$(call block_view,irb_host,typical,$(call orfs_var,irb_host,TYPICAL_LIB_FILES),0)
	$(call block_view,irb_host,fast,$(call orfs_var,irb_host,FAST_LIB_FILES),0)

axi-handoff:
	$(call handoff,$(AXI_HANDOFF),$(call results,irb_lane),$(call results,irb_host),$(call orfs_var,irb_host,SLOW_LIB_FILES),$(call orfs_var,irb_host,FAST_LIB_FILES))

axi-flow:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/$(call level_config,irb_host) \
	  WORK_HOME=$(PROJECT_ROOT)/$(FLOW_BUILD)/irb_host PROJECT_ROOT=$(PROJECT_ROOT) \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(AXI_THREADS) $(AXI_TARGETS)

# lock, design and testbench of every fixed top within CI's time
AXI_CONFIGS := irb_host_axi irb_host_a1_axi irb_host_1200_axi irb_host_2way_axi
.PHONY: ci-axi
ci-axi: axi-sources
	status=0; for config in $(AXI_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/$$config.ci -j $(SIGNOFF_CORES) || status=1; \
	done; exit $$status

# the new run, reset_axi_valid, on each level's sources, and on A1's and the derivative's the reset_axi
# run that goes on into its cases: with the testbench patches alone each must fail, and with the fix pass
axi_run = (cd $(1) && $(SIMULATE) -top irb_host_tb $(WAYS_BENCH_CELLS) -f tb/irb_host_tb.f \
  +test=$(2) +seed=1 +period_ns=0.943) > $(3) 2>&1 || true

.PHONY: bench-axi-reset
bench-axi-reset: axi-sources
	rm -rf $(AXI_BUILD)/unfixed
	status=0; for sources in a0 a1 2way; do \
	  unfixed=$(AXI_BUILD)/unfixed/$$sources; \
	  mkdir -p $$unfixed; cp -r $(AXI_BUILD)/$$sources/src/rtl $(AXI_BUILD)/$$sources/src/tb $(AXI_BUILD)/$$sources/src/model $$unfixed/; \
	  patch -p1 -R --batch --no-backup-if-mismatch -d $$unfixed < eco/axi/rtl.patch > /dev/null || exit 1; \
	  runs=reset_axi_valid; if [ $$sources != a0 ]; then runs="$$runs reset_axi"; fi; \
	  for run in $$runs; do \
	    $(call axi_run,$$unfixed,$$run,$$unfixed/$$run.log); \
	    if $(call bench_passed,$$unfixed/$$run.log); then echo "$$sources, $$run without the fix: BENCH PASS, the run misses the fault"; status=1; \
	    elif grep -q '^BENCH FAIL' $$unfixed/$$run.log; then echo "$$sources, $$run without the fix: $$(grep -m1 '^BENCH FAIL' $$unfixed/$$run.log)"; \
	    else echo "$$sources, $$run without the fix: no verdict, see $$unfixed/$$run.log"; status=1; fi; \
	    log=$(AXI_BUILD)/$$sources/$$run.log; \
	    $(call axi_run,$(AXI_BUILD)/$$sources/src,$$run,$$log); \
	    if $(call bench_passed,$$log); then echo "$$sources, $$run with the fix: BENCH PASS"; \
	    else echo "$$sources, $$run with the fix: no BENCH PASS, see $$log"; tail -n 3 $$log; status=1; fi; \
	  done; \
	done; exit $$status
