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

# GAP PROBE AT W = 4
# The intake leaves random gaps between beats, 10, 15 and 20% of cycles on
# seeds 1 to 3, and the consumer is always ready. A run fails when a block's
# verdict comes more than 1,024/W + 100 = 356 cycles after its last beat, when
# a word returns from the macro while the feed's holding word is full and its
# shift register busy, or when a lane buffer overflows.
W4_GAP := build/w4/gap_probe
W4_GAP_BAD := build/w4/gap_bad
W4_GAP_PERCENTS = 10 15 20
W4_GAP_SEEDS = 1 2 3

.PHONY: gap-probe-w4 gap-probe-w4-bad

# $(1): build folder, $(2): RTL folder, $(3): extra options
define gap_probe_build
	rm -rf $(1)/obj
	mkdir -p $(1)
	verilator --binary --timing -j 2 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style $(3) \
	    --top-module gap_probe_tb -Mdir $(1)/obj w4/gap_probe_tb.sv $(patsubst rtl/%,$(2)/%,$(W4_TOP_RTL)) \
	    $(wildcard sim/*.v) $(W4_CELLS) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# $(1): build folder. A failing run exits non-zero, and the logs are judged
# afterwards.
define gap_probe_run
	rm -f $(1)/gap*.log
	for gap in $(W4_GAP_PERCENTS); do for seed in $(W4_GAP_SEEDS); do \
	    $(1)/obj/Vgap_probe_tb +verilator+rand+reset+2 +verilator+seed+$$seed +gap=$$gap \
	        > $(1)/gap$${gap}_seed$$seed.log 2>&1; \
	done; done; true
endef

gap-probe-w4: w4-src
	$(call gap_probe_build,$(W4_GAP),$(W4_SRC)/rtl,)
	$(call gap_probe_run,$(W4_GAP))
	grep "^FIGURE" $(W4_GAP)/gap*.log
	status=0; for log in $(W4_GAP)/gap*.log; do \
	    grep -q "^BENCH PASS" $$log || { echo "FAIL  $$log"; grep -m 3 "^ERROR\|BENCH FAIL" $$log; status=1; }; \
	done; exit $$status

# FAILURES EXPECTED OF THE FEED WITHOUT A HOLDING WORD
# The feed as first patched, without its holding word, on a copy of the
# derivative's RTL. A read put off by intake writes there leaves a bubble in
# the lane's words. Its lane_free is tied high, as the intake's hold would
# otherwise make up for the bubble. Not every seed puts a block over the limit, so the target
# succeeds where each gap setting has a run that fails on latency and no run
# fails on anything else. The hold check has nothing to read in this feed and
# is left out.
gap-probe-w4-bad: w4-src
	rm -rf $(W4_GAP_BAD)/src
	mkdir -p $(W4_GAP_BAD)/src
	cp -r $(W4_SRC)/rtl $(W4_GAP_BAD)/src/
	patch -d $(W4_GAP_BAD)/src -p1 --no-backup-if-mismatch -s < w4/feed_nohold.patch
	$(call gap_probe_build,$(W4_GAP_BAD),$(W4_GAP_BAD)/src/rtl,+define+FEED_WITHOUT_HOLD)
	$(call gap_probe_run,$(W4_GAP_BAD))
	grep "^FIGURE" $(W4_GAP_BAD)/gap*.log
	grep -h "^ERROR\|^BENCH FAIL:" $(W4_GAP_BAD)/gap*.log | tee $(W4_GAP_BAD)/errors.txt
	! grep -v "latency [0-9]* over the limit of 356" $(W4_GAP_BAD)/errors.txt
	for gap in $(W4_GAP_PERCENTS); do \
	    grep -q "latency [0-9]* over the limit of 356" $(W4_GAP_BAD)/gap$${gap}_seed*.log \
	        || { echo "no block over the limit at $$gap% gaps"; exit 1; }; \
	done
	@echo "gap-probe-w4-bad: the gap probe fails on latency at every gap setting without the holding word, as it must"
