A1_BUILD := build/a1
A1_SRC := $(A1_BUILD)/src
A1_FLOW_BUILD := $(A1_BUILD)/flow
A1_PATCHES := eco/a1/rtl.patch eco/a1/model.patch eco/a1/tb.patch
A1_INPUTS := $(wildcard rtl/*/*.sv tb/* model/* designs/*)

A1_LANE_RTL := $(addprefix $(A1_SRC)/,$(LANE_RTL))
A1_HOST_RTL := $(addprefix $(A1_SRC)/,$(HOST_RTL))

.PHONY: a1-sources bench-a1 bench-a1-lane bench-a1-host synth-a1-lane synth-a1-host

# sources of revision A1: the frozen sources copied and patched, never edited in place
a1-sources: $(A1_SRC)/.patched

$(A1_SRC)/.patched: $(A1_PATCHES) $(A1_INPUTS)
	rm -rf $(A1_SRC)
	mkdir -p $(A1_SRC)
	cp -r rtl tb model designs $(A1_SRC)/
	for patch in $(A1_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(A1_SRC) < $$patch || exit 1; \
	done
	touch $@

# the testbench on the A1 sources, with coverage and mutants, the lane first as for A0
bench-a1: bench-a1-lane bench-a1-host

bench-a1-lane: a1-sources
	$(SIGNOFF) run signoff/irb_lane_a1.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/irb_lane_a1.bench -j $(SIGNOFF_CORES)

bench-a1-host: a1-sources
	$(SIGNOFF) run signoff/irb_host_a1.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/irb_host_a1.bench -j $(SIGNOFF_CORES)

# Synthesis of the patched sources writes under A1_FLOW_BUILD, so that the
# results of A0 are never overwritten. The layout ECO proves its netlists
# equal to these.
synth-a1-lane: a1-sources
	$(MAKE) --no-print-directory FLOW_BUILD=$(A1_FLOW_BUILD) a1-netlist-lane

# The top reads the lane as a black box with its timing view. A0's serves
# until the A1 lane's views are built, since the ports and budgets are the same.
A1_LANE_RESULTS := $(PROJECT_ROOT)/$(A1_FLOW_BUILD)/irb_lane/results/asap7/irb_lane/base
A1_HOST_LANE := $(if $(wildcard $(A1_LANE_RESULTS)/irb_lane_slow.lib),$(A1_LANE_RESULTS),$(PROJECT_ROOT)/build/flow/irb_lane/results/asap7/irb_lane/base)

synth-a1-host: a1-sources
	$(MAKE) --no-print-directory FLOW_BUILD=$(A1_FLOW_BUILD) LANE_RESULTS=$(A1_HOST_LANE) a1-netlist-host

.PHONY: a1-netlist-lane a1-netlist-host
a1-netlist-lane:
	$(call synthesize,irb_lane,$(A1_LANE_RTL),constraints/irb_lane_func.sdc,)

a1-netlist-host:
	$(call synthesize,irb_host,$(A1_HOST_RTL),constraints/irb_host_func.sdc,irb_lane)

# CI: lock, design and testbench of A1 on both levels, within CI's time
.PHONY: ci-a1
ci-a1: a1-sources
	$(SIGNOFF) run signoff/irb_lane_a1.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/irb_lane_a1.ci -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/irb_host_a1.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/irb_host_a1.ci -j $(SIGNOFF_CORES)
