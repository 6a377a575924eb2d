SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
SIGN_BUILD := build/sign
SIGNOFF_BUILD := build/signoff
CHECK_EXE ?= openroad

LANE_PLACED_DB = $(call results,irb_lane)/3_3_place_gp.odb
LANE_PLACED_DEF := $(SIGN_BUILD)/irb_lane_place_gp.def
HOST_PLACED_DB = $(call results,irb_host)/3_place.odb
HOST_PLACED_DEF := $(SIGN_BUILD)/irb_host_place.def
HOST_SYNTH = $(call results,irb_host)/1_2_yosys.v

.PHONY: signoff-lane signoff-host early-lane early-host bench bench-lane bench-host
.PHONY: check-floorplan check-floorplan-host check-floorplan-case

-include checks/checks.mk

.PHONY: signoff

# every level of both revisions, of the 1.2 GHz grade and of the two-way derivative rebuilt to GDS, A1
# by its scripts on the A0 layouts and each top's AXI reset fix by its script on that top, whole runs one
# at a time (the lane before the tops, since a top's levels check reads its report), and the project's
# own checks after each revision, the grade, the derivative and each fix; every step runs, and the
# target fails if any failed
signoff:
	status=0; \
	$(MAKE) --no-print-directory gds-lane gds-host views-lane || status=1; \
	$(MAKE) --no-print-directory signoff-lane || status=1; \
	$(MAKE) --no-print-directory signoff-host || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory axi-a0 || status=1; \
	$(MAKE) --no-print-directory signoff-axi-a0 || status=1; \
	$(MAKE) --no-print-directory own-checks-axi-a0 || status=1; \
	$(MAKE) --no-print-directory synth-a1-lane eco-lane views-a1-lane gds-a1-lane || status=1; \
	$(MAKE) --no-print-directory synth-a1-host eco-host gds-a1-host || status=1; \
	$(MAKE) --no-print-directory signoff-a1-lane || status=1; \
	$(MAKE) --no-print-directory signoff-a1-host || status=1; \
	$(MAKE) --no-print-directory own-checks-a1 || status=1; \
	$(MAKE) --no-print-directory axi-a1 || status=1; \
	$(MAKE) --no-print-directory signoff-axi-a1 || status=1; \
	$(MAKE) --no-print-directory own-checks-axi-a1 || status=1; \
	$(MAKE) --no-print-directory gds-lane-1200 views-lane-1200 gds-host-1200 || status=1; \
	$(MAKE) --no-print-directory signoff-lane-1200 || status=1; \
	$(MAKE) --no-print-directory signoff-host-1200 || status=1; \
	$(MAKE) --no-print-directory own-checks-1200 || status=1; \
	$(MAKE) --no-print-directory axi-1200 || status=1; \
	$(MAKE) --no-print-directory signoff-axi-1200 || status=1; \
	$(MAKE) --no-print-directory own-checks-axi-1200 || status=1; \
	$(MAKE) --no-print-directory gds-lane-2way views-lane-2way gds-host-2way || status=1; \
	$(MAKE) --no-print-directory signoff-lane-2way || status=1; \
	$(MAKE) --no-print-directory signoff-host-2way || status=1; \
	$(MAKE) --no-print-directory own-checks-2way || status=1; \
	$(MAKE) --no-print-directory axi-2way || status=1; \
	$(MAKE) --no-print-directory signoff-axi-2way || status=1; \
	$(MAKE) --no-print-directory own-checks-axi-2way || status=1; \
	exit $$status

# whole runs, one at a time on the machine; the lane first, since the top's levels check reads its report
signoff-lane:
	$(SIGNOFF) run signoff/irb_lane$(GRADE).toml --record -j $(SIGNOFF_CORES)

signoff-host:
	$(SIGNOFF) run signoff/irb_host$(GRADE).toml --record -j $(SIGNOFF_CORES)

signoff-a1-lane:
	$(SIGNOFF) run signoff/irb_lane_a1.toml --record -j $(SIGNOFF_CORES)

signoff-a1-host:
	$(SIGNOFF) run signoff/irb_host_a1.toml --record -j $(SIGNOFF_CORES)

# constraints before routing: the lane on its placed DEF, the top on its synthesized netlist
early-lane: $(LANE_PLACED_DEF)
	$(SIGNOFF) run signoff/irb_lane$(GRADE).toml --early $(LANE_PLACED_DEF) --out $(SIGNOFF_BUILD)/irb_lane$(GRADE).early -j $(SIGNOFF_CORES)

early-host: $(HOST_SYNTH)
	$(SIGNOFF) run signoff/irb_host$(GRADE).toml --early $(HOST_SYNTH) --out $(SIGNOFF_BUILD)/irb_host$(GRADE).early -j $(SIGNOFF_CORES)

# the testbench on the RTL and its mutants, for both levels
bench: bench-lane bench-host

bench-lane:
	$(SIGNOFF) run signoff/irb_lane.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/irb_lane.bench -j $(SIGNOFF_CORES)

bench-host:
	$(SIGNOFF) run signoff/irb_host.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/irb_host.bench -j $(SIGNOFF_CORES)

# placed databases as DEF, which the open tools read
$(LANE_PLACED_DEF): $(LANE_PLACED_DB)
	mkdir -p $(SIGN_BUILD)
	env DEF_DB=$< DEF_FILE=$(PROJECT_ROOT)/$@ $(PNR_EXE) -exit $(PROJECT_ROOT)/flow/scripts/write_def.tcl > $@.log 2>&1

$(HOST_PLACED_DEF): $(HOST_PLACED_DB)
	mkdir -p $(SIGN_BUILD)
	env DEF_DB=$< DEF_FILE=$(PROJECT_ROOT)/$@ $(PNR_EXE) -exit $(PROJECT_ROOT)/flow/scripts/write_def.tcl > $@.log 2>&1

# floorplan and scan targets: $(call check_floorplan,LEVEL,DEF,LOG)
define check_floorplan
mkdir -p $(SIGN_BUILD)
env CHECK_LEVEL=$(1) CHECK_DEF=$(2) \
  CHECK_LEFS="$(call orfs_var,$(1),TECH_LEF) $(call orfs_var,$(1),SC_LEF) $(call orfs_var,$(1),ADDITIONAL_LEFS)" \
  CHECK_SETTINGS="$(foreach key,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(key)=$(call orfs_var,$(1),$(key))) \
    MACRO_PLACE_HALO=$(subst $(space),$(comma),$(strip $(call orfs_var,$(1),MACRO_PLACE_HALO)))" \
  $(CHECK_EXE) -no_init -exit checks/floorplan.tcl > $(3) 2>&1 || status=$$?; \
  grep -E '^(PASS|FAIL|NOTE|floorplan) ' $(3) || true; exit $${status:-0}
endef

check-floorplan: $(LANE_PLACED_DEF)
	$(call check_floorplan,irb_lane,$(LANE_PLACED_DEF),$(SIGN_BUILD)/floorplan_irb_lane.log)

check-floorplan-host: $(HOST_PLACED_DEF)
	$(call check_floorplan,irb_host,$(HOST_PLACED_DEF),$(SIGN_BUILD)/floorplan_irb_host.log)

# the check must fail on a bad placed lane, with each listed item failing
FLOORPLAN_CASE := tests/cases/floorplan_bad_lane
check-floorplan-case:
	mkdir -p $(SIGN_BUILD)
	status=0; env CHECK_LEVEL=irb_lane CHECK_DEF=$(FLOORPLAN_CASE).def \
	  CHECK_LEFS="$(call orfs_var,irb_lane,TECH_LEF) $(call orfs_var,irb_lane,SC_LEF) $(call orfs_var,irb_lane,ADDITIONAL_LEFS)" \
	  CHECK_SETTINGS="$$(cat $(FLOORPLAN_CASE).settings)" \
	  $(CHECK_EXE) -no_init -exit checks/floorplan.tcl > $(SIGN_BUILD)/floorplan_case.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the check ended with $$status on the bad lane, not 1"; exit 1; fi; \
	missing=0; for item in $$(cat $(FLOORPLAN_CASE).fails); do \
	  grep -q "^FAIL $$item:" $(SIGN_BUILD)/floorplan_case.log || { echo "not failed: $$item"; missing=1; }; \
	done; \
	grep -E '^(PASS|FAIL|NOTE|floorplan) ' $(SIGN_BUILD)/floorplan_case.log || true; exit $$missing

# the release bars on each configuration, whole runs one at a time after a recorded make signoff, since
# a release compares its figures with the record
.PHONY: release
release:
	status=0; \
	for config in irb_lane irb_host irb_host_axi irb_lane_a1 irb_host_a1 irb_host_a1_axi irb_lane_1200 irb_host_1200 \
	  irb_host_1200_axi irb_lane_2way irb_host_2way irb_host_2way_axi; do \
	  $(SIGNOFF) run signoff/$$config.toml --release -j $(SIGNOFF_CORES) || status=1; \
	done; \
	exit $$status

# the 1.2 GHz grade's lock, design and testbench at both levels, within CI's time, and the whole bench
# with coverage and mutants; the benches are release 1.1's, run at the grade's period
.PHONY: ci-1200 bench-1200
ci-1200:
	$(SIGNOFF) run signoff/irb_lane_1200.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/irb_lane_1200.ci -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/irb_host_1200.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/irb_host_1200.ci -j $(SIGNOFF_CORES)

bench-1200:
	$(SIGNOFF) run signoff/irb_lane_1200.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/irb_lane_1200.bench -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/irb_host_1200.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/irb_host_1200.bench -j $(SIGNOFF_CORES)
