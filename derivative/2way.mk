# derivative with two adjacency ways: revision A1's sources with ADJ_WAYS set to 2, built by the rules
# of release 1.1 with flow settings, constraints and sign-off configurations of its own (GRADE=_2way)
# in a build folder of its own

D2_BUILD := build/2way
D2_SRC := $(D2_BUILD)/src
D2_PATCHES := $(A1_PATCHES) derivative/adj_ways.patch derivative/tb.patch

.PHONY: sources-2way
sources-2way: $(D2_SRC)/.patched

# the frozen sources copied and patched, never edited in place
$(D2_SRC)/.patched: $(D2_PATCHES) $(A1_INPUTS)
	rm -rf $(D2_SRC)
	mkdir -p $(D2_SRC)
	cp -r rtl tb model designs $(D2_SRC)/
	for patch in $(D2_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(D2_SRC) < $$patch || exit 1; \
	done
	touch $@

derivative_2way = $(MAKE) --no-print-directory GRADE=_2way FLOW_BUILD=$(D2_BUILD)/flow \
  CHECKS_BUILD=$(D2_BUILD)/checks SIGN_BUILD=$(D2_BUILD)/sign SOURCE_ROOT=$(D2_SRC)/ BENCH_ROOT=$(D2_SRC)/

D2_TARGETS := synth-lane synth-host place-lane place-host grt-lane grt-host route-lane route-host \
  gds-lane gds-host views-lane views-host ci-flow picture-lane picture-host congestion-host mouth-host \
  check-floorplan check-floorplan-host early-lane early-host signoff-lane signoff-host own-checks \
  equiv-lane lane-budgets drop-placed-lane
.PHONY: $(addsuffix -2way,$(D2_TARGETS))
$(addsuffix -2way,$(D2_TARGETS)): %-2way: sources-2way
	$(derivative_2way) $*

# lock, design and testbench of both levels within CI's time, and the whole bench with coverage and
# mutants; the benches and model are release 1.1's with A1's patches and the derivative's testbench
# patch, on the derivative's package
.PHONY: ci-2way bench-2way
ci-2way: sources-2way
	$(SIGNOFF) run signoff/irb_lane_2way.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/irb_lane_2way.ci -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/irb_host_2way.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/irb_host_2way.ci -j $(SIGNOFF_CORES)

bench-2way: sources-2way
	$(SIGNOFF) run signoff/irb_lane_2way.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/irb_lane_2way.bench -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/irb_host_2way.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/irb_host_2way.bench -j $(SIGNOFF_CORES)

# static drop of a placed lane before routing, at a uniform switching activity of 10% and the
# specification's SRAM power, to compare grids and placements; the signed-off drop is sign-off's
.PHONY: drop-placed-lane
drop-placed-lane:
	mkdir -p $(FLOW_BUILD)/irb_lane/drop
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DROP_DB=$(LANE_RESULTS)/3_place.odb \
	  DROP_LIBS="$(call orfs_var,irb_lane,TYPICAL_LIB_FILES)" DROP_SDC=$(call level_sdc,irb_lane,func) \
	  DROP_ACTIVITY=0.1 DROP_SRAM_MW="fakeram_256x64 0.8 fakeram_256x128 1.2" DROP_OUT=$(FLOW_BUILD)/irb_lane/drop \
	  $(PNR_EXE) -threads $(PNR_THREADS) -exit flow/scripts/placed_drop.tcl 2>&1 | tee $(FLOW_BUILD)/irb_lane/drop/drop.log
	grep -E 'Worstcase IR drop|Percentage drop' $(FLOW_BUILD)/irb_lane/drop/drop.log

# the lane bench of the multi-hit flag over every combination of the ways that the package gives, on
# the derivative's sources and on A1's
WAYS_BENCH_FILES = rtl/common/irb_pkg.sv rtl/common/irb_clock_gate.sv rtl/common/irb_sram_256x64.sv \
  rtl/common/irb_sram_256x128.sv $(sort $(wildcard rtl/lane/*.sv)) rtl/models/fakeram_256x64.sv \
  rtl/models/fakeram_256x128.sv model/irb_model_pkg.sv tb/irb_bench_pkg.sv
WAYS_BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
.PHONY: bench-ways
bench-ways: sources-2way a1-sources
	mkdir -p $(D2_BUILD)/ways
	status=0; for source in $(D2_SRC) $(A1_SRC); do \
	  log=$(D2_BUILD)/ways/$$(basename $$(dirname $$source)).log; \
	  $(SIMULATE) -top irb_lane_ways_tb $(WAYS_BENCH_CELLS) $(addprefix $$source/,$(WAYS_BENCH_FILES)) tb/irb_lane_ways_tb.sv \
	    +test=multi_hit_ways +seed=1 +period_ns=0.943 > $$log 2>&1 || true; \
	  if tail -n 5 $$log | grep -q '^BENCH PASS'; then echo "bench-ways on $$source: BENCH PASS"; \
	  else echo "bench-ways on $$source: no BENCH PASS, see $$log"; tail -n 5 $$log; status=1; fi; \
	done; exit $$status

# one multi_hit run of a level's bench on a source folder: bench_run,SOURCE,LEVEL,LOG
bench_run = (cd $(1) && $(SIMULATE) -top irb_$(2)_tb $(WAYS_BENCH_CELLS) -f tb/irb_$(2)_tb.f \
  +test=multi_hit +seed=1 +period_ns=0.943) > $(3) 2>&1 || true
bench_passed = tail -n 5 $(1) | grep -q '^BENCH PASS'

# the multi_hit runs on the derivative's sources with a broken flag: never set, set by a single hit,
# not cleared by a write of 1; each run of each case must fail
BAD_FLAGS := $(wildcard tests/cases/multi_hit_*.patch)
.PHONY: bench-2way-bad
bench-2way-bad: sources-2way
	test -n "$(BAD_FLAGS)"
	rm -rf $(D2_BUILD)/bad
	status=0; for case in $(BAD_FLAGS); do \
	  name=$$(basename $$case .patch); source=$(D2_BUILD)/bad/$$name; \
	  mkdir -p $$source; cp -r $(D2_SRC)/rtl $(D2_SRC)/tb $(D2_SRC)/model $$source/; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $$source < $$case > /dev/null || exit 1; \
	  for level in lane host; do \
	    log=$$source/$$level.log; \
	    $(call bench_run,$$source,$${level},$$log); \
	    if $(call bench_passed,$$log); then echo "$$name, $$level bench: BENCH PASS, the broken flag survives"; status=1; \
	    elif grep -q '^BENCH FAIL' $$log; then echo "$$name, $$level bench: $$(grep -m1 '^BENCH FAIL' $$log)"; \
	    else echo "$$name, $$level bench: no verdict, see $$log"; status=1; fi; \
	  done; \
	done; exit $$status

# the derivative's testbench patch on A1's sources (four ways): with every table write printed, the
# multi_hit runs must print exactly what A1's own runs print; FOUR_EXTRA names a patch for the bad case
FOUR_EXTRA ?=
FOUR_BUILD ?= $(D2_BUILD)/four
.PHONY: tb-patch-four
tb-patch-four: a1-sources
	rm -rf $(FOUR_BUILD)
	for copy in a1 patched; do \
	  mkdir -p $(FOUR_BUILD)/$$copy; cp -r $(A1_SRC)/rtl $(A1_SRC)/tb $(A1_SRC)/model $(FOUR_BUILD)/$$copy/; \
	  sed -i '/function int write_word(/a\      $$display("table write: way %0d index %0d", way, index);' $(FOUR_BUILD)/$$copy/tb/irb_bench_pkg.sv; \
	  sed -i '/function int write_pair(/a\      $$display("table write: pair %0d index %0d", pair, index);' $(FOUR_BUILD)/$$copy/tb/irb_bench_pkg.sv; \
	done
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(FOUR_BUILD)/patched < derivative/tb.patch
	$(if $(FOUR_EXTRA),patch -p1 --batch --forward --no-backup-if-mismatch -d $(FOUR_BUILD)/patched < $(FOUR_EXTRA))
	status=0; for level in lane host; do \
	  for copy in a1 patched; do \
	    $(call bench_run,$(FOUR_BUILD)/$$copy,$${level},$(FOUR_BUILD)/$$copy/$$level.log); \
	    $(call bench_passed,$(FOUR_BUILD)/$$copy/$$level.log) || { echo "$$copy, $$level bench: no BENCH PASS"; status=1; }; \
	  done; \
	  writes=$$(grep -c '^table write' $(FOUR_BUILD)/a1/$$level.log); \
	  if [ $$writes -eq 0 ]; then echo "$$level bench: no table write printed"; status=1; \
	  elif diff $(FOUR_BUILD)/a1/$$level.log $(FOUR_BUILD)/patched/$$level.log > $(FOUR_BUILD)/$$level.diff; then \
	    echo "$$level bench: the same $$(wc -l < $(FOUR_BUILD)/a1/$$level.log) lines, $$writes table writes, at four ways"; \
	  else echo "$$level bench: the logs differ at four ways, see $(FOUR_BUILD)/$$level.diff"; head -n 8 $(FOUR_BUILD)/$$level.diff; status=1; fi; \
	done; exit $$status

# the three together, with the four-way diff seen to fail on a patch that moves one key to another way
.PHONY: tb-patch-2way
tb-patch-2way: bench-2way-bad tb-patch-four
	if $(MAKE) --no-print-directory tb-patch-four FOUR_BUILD=$(D2_BUILD)/four_moved \
	  FOUR_EXTRA=tests/cases/tb_patch_four_moved_way.patch > $(D2_BUILD)/four_moved.log 2>&1; then \
	  echo "tb-patch-four passed with a key moved to another way"; exit 1; fi
	grep 'logs differ at four ways' $(D2_BUILD)/four_moved.log
