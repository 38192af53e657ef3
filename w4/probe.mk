# CYCLE BUDGET PROBE AT W = 4
# The budget probe on the derivative's RTL, with its own copy of the probe
# bench. A lane takes 256 update and 128 estimator cycles a sample, so the
# stages of the specification's cycle budget add up to 7 + 1 + 384 + 22 = 414
# cycles from beat 0 and 351 from beat 63 on lanes 0 to 2, and two more on
# lane 3. The run fails when a block's latency differs from these figures or
# a block misses the spacing of 96 cycles.
W4_BUDGET := build/w4/budget
W4_BUDGET_LATENCY ?= 351
W4_BUDGET_LATENCY_LANE3 ?= 353
W4_TOP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/prescreen.json'))['files']))")
W4_BUDGET_RTL = $(patsubst rtl/%,$(W4_SRC)/rtl/%,$(W4_TOP_RTL))
W4_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: budget-probe-w4 lane-unit-w4

budget-probe-w4: w4-src
	@mkdir -p $(W4_BUDGET)
	verilator --binary --timing -j 2 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	    --top-module budget_probe_tb -Mdir $(W4_BUDGET)/obj $(W4_SRC)/tests/budget_probe_tb.sv $(W4_BUDGET_RTL) \
	    $(wildcard sim/*.v) $(W4_CELLS) > $(W4_BUDGET)/build.log 2>&1 || { tail -20 $(W4_BUDGET)/build.log; exit 1; }
	$(W4_BUDGET)/obj/Vbudget_probe_tb +verilator+rand+reset+2 +verilator+seed+1 \
	    +latency=$(W4_BUDGET_LATENCY) +latency3=$(W4_BUDGET_LATENCY_LANE3) > $(W4_BUDGET)/probe.log
	grep -q "^BENCH PASS" $(W4_BUDGET)/probe.log || { grep "ERROR\|FAIL" $(W4_BUDGET)/probe.log; exit 1; }
	grep "^BUDGET block [03] \|^FIGURE" $(W4_BUDGET)/probe.log

# LANE UNIT TEST AT W = 4
# The lane's unit bench with revision 2's class rule on the derivative's
# lane, three seeds. The bench keeps 16 words outstanding, fewer than the
# buffer's 24.
W4_LANE_UNIT := build/w4/lane_unit
W4_LANE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/lane.json'))['files']))")
W4_LANE_UNIT_RTL = $(patsubst rtl/%,$(W4_SRC)/rtl/%,$(W4_LANE_RTL))

lane-unit-w4: w4-src
	$(call unit_bench_build,$(W4_LANE_UNIT),-GW=4 $(W4_LANE_UNIT_RTL))
	$(call unit_bench_run,$(W4_LANE_UNIT),+class_rule=2,run)
	grep -h '^class rule' $(W4_LANE_UNIT)/run_*.log
