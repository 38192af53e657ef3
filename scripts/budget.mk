FLOW_HOME ?= /opt/orfs/flow

.PHONY: budget-probe

# CYCLE BUDGET PROBE
# One block a lane at full rate, three rounds. The run fails when a block's
# latency differs from the cycle budget of the specification.
BUDGET_BUILD := build/budget
BUDGET_LATENCY ?= 223
BUDGET_LATENCY_LANE3 ?= 225
BUDGET_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/prescreen.json'))['files']))")
BUDGET_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

budget-probe:
	@mkdir -p $(BUDGET_BUILD)
	verilator --binary --timing -j 2 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	    --top-module budget_probe_tb -Mdir $(BUDGET_BUILD)/obj tests/budget_probe_tb.sv $(BUDGET_RTL) \
	    $(wildcard sim/*.v) $(BUDGET_CELLS) > $(BUDGET_BUILD)/build.log 2>&1
	$(BUDGET_BUILD)/obj/Vbudget_probe_tb +verilator+rand+reset+2 +verilator+seed+1 \
	    +latency=$(BUDGET_LATENCY) +latency3=$(BUDGET_LATENCY_LANE3) > $(BUDGET_BUILD)/probe.log
	grep -q "^BENCH PASS" $(BUDGET_BUILD)/probe.log || { grep "ERROR\|FAIL" $(BUDGET_BUILD)/probe.log; exit 1; }
	grep "^BUDGET block [03] \|^FIGURE latency_block_[03]_" $(BUDGET_BUILD)/probe.log
