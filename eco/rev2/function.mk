# REVISION 2 TESTBENCH ON THE RELEASED RTL
# The revision's testbench runs class_rule and registers on release 1.1's RTL
# through sign-off's bench check, and the target succeeds only when both runs
# fail in their ID and class checks. The configuration is the revision's own,
# pointed at REV2_BAD_DESIGN. Given a design file on the revision's RTL, the
# target must fail.
REV2_BAD ?= build/rev2/function_bad
REV2_BAD_DESIGN ?= designs/prescreen_1500_rev2_bad.json
REV2_BAD_RUNS = $(REV2_BAD)/signoff/bench

.PHONY: rev2-bench-bad

rev2-bench-bad:
	$(MAKE) -f Makefile rev2-src
	rm -rf $(REV2_BAD)
	mkdir -p $(REV2_BAD)
	sed 's|designs/prescreen_1500_rev2.json|$(REV2_BAD_DESIGN)|' signoff/prescreen_1500_rev2.toml \
	    > $(REV2_BAD)/prescreen_1500_rev2_bad.toml
	grep -q '^design = "$(REV2_BAD_DESIGN)"' $(REV2_BAD)/prescreen_1500_rev2_bad.toml

	signoff run $(REV2_BAD)/prescreen_1500_rev2_bad.toml --only design,bench -j 4 --out $(REV2_BAD)/signoff \
	    > $(REV2_BAD)/signoff.log 2>&1; test $$? -eq 1
	grep -q '^PASS  design' $(REV2_BAD)/signoff.log
	grep -q '^FAIL  bench' $(REV2_BAD)/signoff.log

# failures expected of the release 1.1 RTL
	grep -h '^ERROR' $(REV2_BAD_RUNS)/run.test=class_rule.log $(REV2_BAD_RUNS)/run.test=registers.log | tee $(REV2_BAD)/errors.txt
	grep -q 'ID reads 50530108, expected 50530208' $(REV2_BAD_RUNS)/run.test=class_rule.log
	grep -q 'R reaches rep_fast gets class 0, expected 1' $(REV2_BAD_RUNS)/run.test=class_rule.log
	grep -q 'unit stored twice at distance 2048 gets class 0, expected 1' $(REV2_BAD_RUNS)/run.test=class_rule.log
	grep -q 'register 000 reads 50530108, expected 50530208' $(REV2_BAD_RUNS)/run.test=registers.log
	! grep -q '^BENCH PASS' $(REV2_BAD_RUNS)/run.test=class_rule.log $(REV2_BAD_RUNS)/run.test=registers.log
	@echo "rev2-bench-bad: the revision 2 testbench fails on the released RTL, as it must"

# REVISION 2 ON THE LANE'S UNIT BENCH
# The lane's unit bench with revision 2's class rule (+class_rule=2) on the
# patched RTL, three seeds. lane-unit-rev2-bad runs each rule on the other
# RTL, release 1.x's rule on revision 2's lane and revision 2's rule on the
# released lane, and succeeds only where both fail in a sample's class.
REV2_LANE_UNIT ?= build/rev2/lane_unit
REV2_LANE_UNIT_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/lane_1500_rev2.json'))['files']))")

.PHONY: lane-unit-rev2 lane-unit-rev2-bad

lane-unit-rev2:
	$(MAKE) -f Makefile rev2-src
	$(call unit_bench_build,$(REV2_LANE_UNIT),$(REV2_LANE_UNIT_RTL))
	$(call unit_bench_run,$(REV2_LANE_UNIT),+class_rule=2,run)
	grep -h '^class rule' $(REV2_LANE_UNIT)/run_*.log

lane-unit-rev2-bad:
	$(MAKE) -f Makefile rev2-src
	$(call unit_bench_build,$(REV2_LANE_UNIT)/patched,$(REV2_LANE_UNIT_RTL))
	$(call unit_bench_build,$(REV2_LANE_UNIT)/released,$(LANE_UNIT_RTL))
	! ( $(call unit_bench_run,$(REV2_LANE_UNIT)/patched,+class_rule=1,bad) )
	! ( $(call unit_bench_run,$(REV2_LANE_UNIT)/released,+class_rule=2,bad) )
	grep -h 'BENCH FAIL sample' $(REV2_LANE_UNIT)/patched/bad_1.log $(REV2_LANE_UNIT)/released/bad_1.log | head -4
	grep -q 'BENCH FAIL sample .*: got class 1 .*, expected 0 ' $(REV2_LANE_UNIT)/patched/bad_1.log
	grep -q 'BENCH FAIL sample .*: got class 0 .*, expected 1 ' $(REV2_LANE_UNIT)/released/bad_1.log
	@echo "lane-unit-rev2-bad: each class rule fails on the other revision's lane, as it must"
