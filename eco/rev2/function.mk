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
