# testbench runs on the RTL
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build/verif
PERIOD_NS ?= 0.943
SEED ?= 1
RUNS := workload latency reset_core reset_axi axi_regs table_writes backpressure adjacency_load actions bank_conflict
LANE_RUNS := requests workload latency reset_core backpressure table_writes status adjacency_load actions credits
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SOURCES := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/tb/irb_host_tb.f))
LANE_SOURCES := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/tb/irb_lane_tb.f))

.PHONY: bench lane-bench runs lane-requests $(RUNS)

bench: $(BUILD)/obj/irb_host_tb

$(BUILD)/obj/irb_host_tb: $(SOURCES) $(ROOT)/tb/irb_host_tb.f
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 8 \
	    $(CELL_MODELS) -f tb/irb_host_tb.f --top-module irb_host_tb -Mdir $(BUILD)/obj -o irb_host_tb \
	    > $(BUILD)/build.log 2>&1 || (tail -20 $(BUILD)/build.log; false)

# the lane alone, with the bench standing in for the top, for its request port
lane-bench: $(BUILD)/lane_obj/irb_lane_tb

$(BUILD)/lane_obj/irb_lane_tb: $(LANE_SOURCES) $(ROOT)/tb/irb_lane_tb.f
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 8 \
	    $(CELL_MODELS) -f tb/irb_lane_tb.f --top-module irb_lane_tb -Mdir $(BUILD)/lane_obj -o irb_lane_tb \
	    > $(BUILD)/lane_build.log 2>&1 || (tail -20 $(BUILD)/lane_build.log; false)

lane-requests: lane-bench
	cd $(ROOT) && $(BUILD)/lane_obj/irb_lane_tb +test=requests +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(BUILD)/lane_requests.log 2>&1; \
	    grep -v "^- " $(BUILD)/lane_requests.log | tail -n 1 | grep -qx "BENCH PASS"; status=$$?; grep -E "^BENCH" $(BUILD)/lane_requests.log; exit $$status

$(RUNS): bench
	cd $(ROOT) && $(BUILD)/obj/irb_host_tb +test=$@ +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(BUILD)/$@.log 2>&1; \
	    grep -v "^- " $(BUILD)/$@.log | tail -n 1 | grep -qx "BENCH PASS"; status=$$?; grep -E "^(FIGURE|BENCH)" $(BUILD)/$@.log; exit $$status

runs: bench lane-bench
	@cd $(ROOT); failed=0; for run in $(RUNS) $(addprefix lane_,$(LANE_RUNS)); do \
	    start=$$(date +%s.%N); \
	    case $$run in \
	      lane_*) $(BUILD)/lane_obj/irb_lane_tb +test=$${run#lane_} +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(BUILD)/$$run.log 2>&1;; \
	      *) $(BUILD)/obj/irb_host_tb +test=$$run +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(BUILD)/$$run.log 2>&1;; \
	    esac; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if grep -v "^- " $(BUILD)/$$run.log | tail -n 1 | grep -qx "BENCH PASS"; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-15s %s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep -E '^(FIGURE|BENCH FAIL)' $(BUILD)/$$run.log | tr '\n' ' ')"; \
	done; exit $$failed
