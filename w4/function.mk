# W = 4 TESTBENCH
# One run a test, four at a time. The bench passes only where every run ends
# in BENCH PASS.
FLOW_HOME ?= /opt/orfs/flow

W4_BENCH ?= $(W4)/bench
W4_BENCH_TESTS = workload backpressure queue_full framing credit_gap slow_start hard_cases thresholds class_rule \
    reset_core reset_fabric reset_both reset_sweep registers random stream reach
W4_BENCH_BAD_TESTS = workload stream class_rule registers
W4_BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
W4_BENCH_JOBS ?= 4

.PHONY: w4-bench w4-bench-bad

# $(1): build folder, $(2): RTL files. Loops stay rolled and the C++ is
# compiled at -O1, because the model's functions inlined into the test tasks
# otherwise take far longer to compile than to run.
define w4_bench_build
	rm -rf $(1)/obj
	mkdir -p $(1)
	verilator --cc --exe --main --timing -j $(W4_BENCH_JOBS) --unroll-count 1 --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	    -DFUNCTIONAL -DUNIT_DELAY= --top-module prescreen_tb --prefix Vbench -o bench -Mdir $(1)/obj \
	    $(W4_SRC)/model/prescreen_model.sv $(2) $(wildcard sim/*.v) $(W4_BENCH_CELLS) $(W4_SRC)/tb/prescreen_tb.sv \
	    > $(1)/build.log 2>&1 || { grep -m 5 '%Error' $(1)/build.log; exit 1; }
	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(W4_BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; }
endef

# $(1): build folder, $(2): tests. Each run leaves run.TEST.log; random takes
# seed 7 as in the design's plusargs.
define w4_bench_run
	rm -f $(1)/run.*.log
	for test in $(2); do echo $$test; done | xargs -P $(W4_BENCH_JOBS) -I TEST sh -c \
	    'seed=1; [ TEST = random ] && seed=7; $(1)/obj/bench +verilator+seed+1 +test=TEST +seed=$$seed +period_ns=0.714 \
	    > $(1)/run.TEST.log 2>&1; true'
endef

$(W4_BENCH)/obj/bench: $(W4_SRC)/applied
	$(call w4_bench_build,$(W4_BENCH),$(wildcard $(W4_SRC)/rtl/*.sv))

w4-bench: w4-src $(W4_BENCH)/obj/bench
	$(call w4_bench_run,$(W4_BENCH),$(W4_BENCH_TESTS))
	cat $(W4_BENCH)/run.*.log | grep "^FIGURE" || true
	status=0; for test in $(W4_BENCH_TESTS); do \
	    if grep -q "^BENCH PASS" $(W4_BENCH)/run.$$test.log && ! grep -q "BENCH FAIL" $(W4_BENCH)/run.$$test.log; then \
	        echo "PASS  $$test"; \
	    else \
	        echo "FAIL  $$test"; grep -m 3 "^ERROR\|BENCH FAIL" $(W4_BENCH)/run.$$test.log; status=1; \
	    fi; \
	done; exit $$status

# FAILURES EXPECTED OF REVISION 2'S RTL
# The W = 4 testbench on revision 2's RTL at W = 8. The target succeeds only
# where the runs fail in the ID, block spacing and class checks.
W4_BENCH_BAD ?= $(W4)/bench_bad

$(W4_BENCH_BAD)/obj/bench: $(W4_SRC)/applied $(REV2_SRC)/applied
	$(call w4_bench_build,$(W4_BENCH_BAD),$(wildcard $(REV2_SRC)/rtl/*.sv))

w4-bench-bad: w4-src rev2-src $(W4_BENCH_BAD)/obj/bench
	$(call w4_bench_run,$(W4_BENCH_BAD),$(W4_BENCH_BAD_TESTS))
	grep -h "^ERROR" $(foreach test,$(W4_BENCH_BAD_TESTS),$(W4_BENCH_BAD)/run.$(test).log) | tee $(W4_BENCH_BAD)/errors.txt
	grep -q "block 1 starts 64 cycles after the previous block" $(W4_BENCH_BAD)/run.workload.log
	grep -q "stream block 1 taken 64 cycles after block 0, expected 96" $(W4_BENCH_BAD)/run.stream.log
	grep -q "ID reads 50530208, expected 50530204" $(W4_BENCH_BAD)/run.class_rule.log
	grep -q "class rule: R reaches rep_fast gets class 0, expected 1" $(W4_BENCH_BAD)/run.class_rule.log
	grep -q "register 000 reads 50530208, expected 50530204" $(W4_BENCH_BAD)/run.registers.log
	! grep -q "^BENCH PASS" $(foreach test,$(W4_BENCH_BAD_TESTS),$(W4_BENCH_BAD)/run.$(test).log)
	@echo "w4-bench-bad: the W = 4 testbench fails on revision 2's W = 8 RTL, as it must"

# FAILURES EXPECTED OF A BAD STREAM
# The bench on a copy of the derivative's RTL with reorder slots 4 and 5
# swapped, so the verdicts of two blocks leave out of tag order. The target
# succeeds only where the stream test's order check fails.
W4_STREAM_BAD ?= $(W4)/stream_bad

.PHONY: w4-stream-bad

# $(1): build folder, $(2): model file, $(3): RTL files
define w4_bench_model_build
	rm -rf $(1)/obj
	mkdir -p $(1)
	verilator --cc --exe --main --timing -j $(W4_BENCH_JOBS) --unroll-count 1 --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	    -DFUNCTIONAL -DUNIT_DELAY= --top-module prescreen_tb --prefix Vbench -o bench -Mdir $(1)/obj \
	    $(2) $(3) $(wildcard sim/*.v) $(W4_BENCH_CELLS) $(W4_SRC)/tb/prescreen_tb.sv \
	    > $(1)/build.log 2>&1 || { grep -m 5 '%Error' $(1)/build.log; exit 1; }
	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(W4_BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; }
endef

w4-stream-bad: w4-src
	rm -rf $(W4_STREAM_BAD)/src
	mkdir -p $(W4_STREAM_BAD)/src
	cp -r $(W4_SRC)/rtl $(W4_STREAM_BAD)/src/
	patch -d $(W4_STREAM_BAD)/src -p1 --no-backup-if-mismatch -s < w4/reorder_swap.patch
	$(call w4_bench_model_build,$(W4_STREAM_BAD),$(W4_SRC)/model/prescreen_model.sv,$(patsubst $(W4_SRC)/%,$(W4_STREAM_BAD)/src/%,$(wildcard $(W4_SRC)/rtl/*.sv)))
	$(call w4_bench_run,$(W4_STREAM_BAD),stream)
	grep -h "^ERROR" $(W4_STREAM_BAD)/run.stream.log | tee $(W4_STREAM_BAD)/errors.txt
	grep -q "stream: verdict [0-9]* has tag [0-9a-f]*, expected [0-9a-f]*" $(W4_STREAM_BAD)/run.stream.log
	! grep -q "^BENCH PASS" $(W4_STREAM_BAD)/run.stream.log
	@echo "w4-stream-bad: the stream test's order check fails on swapped reorder slots, as it must"

# FAILURES EXPECTED OF A WRONG BOUND OF R
# The bench with R_MAX set to 1,016, revision 2's bound at W = 8, on the
# derivative's model and RTL. The target succeeds only where the reach test
# fails in its bound check and nowhere else.
W4_REACH_BAD ?= $(W4)/reach_bad
W4_REACH_BAD_MESSAGE = reach: R reaches [0-9]* on random and 1020 on structured blocks, bound 1016

.PHONY: w4-reach-bad

# The build macro names the derivative's bench, so its path is swapped for
# the edited copy's.
w4-reach-bad: w4-src
	rm -rf $(W4_REACH_BAD)
	mkdir -p $(W4_REACH_BAD)/tb
	perl -0pe 's/(\n  localparam int R_MAX = )WORDS \* W - W;/$${1}1016;/ or die' $(W4_SRC)/tb/prescreen_tb.sv \
	    > $(W4_REACH_BAD)/tb/prescreen_tb.sv
	$(subst $(W4_SRC)/tb/,$(W4_REACH_BAD)/tb/,$(call w4_bench_build,$(W4_REACH_BAD),$(wildcard $(W4_SRC)/rtl/*.sv)))
	$(call w4_bench_run,$(W4_REACH_BAD),reach)
	grep -h "^ERROR" $(W4_REACH_BAD)/run.reach.log | tee $(W4_REACH_BAD)/errors.txt
	grep -q "$(W4_REACH_BAD_MESSAGE)" $(W4_REACH_BAD)/errors.txt
	! grep -v "$(W4_REACH_BAD_MESSAGE)" $(W4_REACH_BAD)/errors.txt
	! grep -q "^BENCH PASS" $(W4_REACH_BAD)/run.reach.log
	@echo "w4-reach-bad: the reach test's bound check fails on R_MAX 1016, as it must"

# FAILURES EXPECTED OF A FEED THAT IGNORES CREDIT
# The credit_gap test on a copy of the derivative's RTL whose feed 0 reads
# without credit, and on the design. The target succeeds where block 4 gets a
# wrong verdict at gaps 45 and 60 and the design passes. Since the intake
# holds block 5 until lane 0 is free, the copy gives the model's verdicts at
# every gap, and the target fails (signoff/pending).
W4_CREDIT_MUTANT ?= $(W4)/credit_mutant

.PHONY: w4-credit-mutant

w4-credit-mutant: w4-src $(W4_BENCH)/obj/bench
	rm -rf $(W4_CREDIT_MUTANT)/src
	mkdir -p $(W4_CREDIT_MUTANT)/src
	cp -r $(W4_SRC)/rtl $(W4_CREDIT_MUTANT)/src/
	patch -d $(W4_CREDIT_MUTANT)/src -p1 --no-backup-if-mismatch -s < w4/feed_nocredit.patch
	$(call w4_bench_build,$(W4_CREDIT_MUTANT),$(patsubst $(W4_SRC)/%,$(W4_CREDIT_MUTANT)/src/%,$(wildcard $(W4_SRC)/rtl/*.sv)))
	$(call w4_bench_run,$(W4_CREDIT_MUTANT),credit_gap)
	grep -h "^ERROR" $(W4_CREDIT_MUTANT)/run.credit_gap.log | tee $(W4_CREDIT_MUTANT)/errors.txt
	for gap in 45 60; do \
	    grep -q "credit_gap, gap $$gap, .*: block 4: design [0-9a-f]* (.*), model " $(W4_CREDIT_MUTANT)/errors.txt \
	        || { echo "no wrong verdict for block 4 at gap $$gap"; exit 1; }; \
	done
	! grep -q "^BENCH PASS" $(W4_CREDIT_MUTANT)/run.credit_gap.log
	$(W4_BENCH)/obj/bench +verilator+seed+1 +test=credit_gap +seed=1 +period_ns=0.714 \
	    > $(W4_CREDIT_MUTANT)/design.credit_gap.log 2>&1; true
	grep "^credit gap" $(W4_CREDIT_MUTANT)/design.credit_gap.log
	grep -q "^BENCH PASS" $(W4_CREDIT_MUTANT)/design.credit_gap.log
	@echo "w4-credit-mutant: credit_gap fails on a feed that ignores credit and passes on the design, as it must"
