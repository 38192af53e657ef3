# SURVIVING MUTANTS
# The lane's unit test and the top-level credit case on RTL copies that carry
# a surviving mutant, and the bounded equivalence proofs for the survivors
# that no legal stimulus shows (tests/proofs/README.rst).
.PHONY: lane-unit-mutants top-credit-mutant proofs proof-covers proof-credit

MUTANTS_PYTHON ?= python3 -B
MUTANTS_LANE_BUILD := build/mutants_lane
MUTANTS_LANE_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/lane.json'))['files']))")
MUTANTS_SEEDS = 1 2 3

# $(1): build folder, $(2): RTL folder
define lane_unit_build
	mkdir -p $(1)
	verilator --binary --timing -j 2 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	    --top-module lane_unit_tb -Mdir $(1)/obj tests/lane_unit_tb.sv $(patsubst rtl/%,$(2)/%,$(MUTANTS_LANE_FILES)) \
	    sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v \
	    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; }
endef

# $(1): build folder, $(2): log name, $(3): plusargs. A run passes when it
# prints BENCH PASS and no BENCH FAIL.
lane_unit_passes = $(1)/obj/Vlane_unit_tb +verilator+rand+reset+2 +verilator+seed+$$seed $(3) > $(1)/$(2)_$$seed.log \
    && grep -q "^BENCH PASS" $(1)/$(2)_$$seed.log && ! grep -q "BENCH FAIL" $(1)/$(2)_$$seed.log

# Lane mutant 110 (hold never set) must fail the early first word case on
# every seed, run alone, and the whole test. The unmutated RTL must pass both.
lane-unit-mutants:
	$(call lane_unit_build,$(MUTANTS_LANE_BUILD)/design,rtl)
	for seed in $(MUTANTS_SEEDS); do \
	    $(call lane_unit_passes,$(MUTANTS_LANE_BUILD)/design,all,) || { echo "design fails seed $$seed"; exit 1; }; \
	    $(call lane_unit_passes,$(MUTANTS_LANE_BUILD)/design,early,+early_only) || { echo "design fails the early case, seed $$seed"; exit 1; }; \
	done
	$(MUTANTS_PYTHON) scripts/mutant_rtl.py copy lane110 $(MUTANTS_LANE_BUILD)/lane110/rtl
	$(call lane_unit_build,$(MUTANTS_LANE_BUILD)/lane110,$(MUTANTS_LANE_BUILD)/lane110/rtl)
	for seed in $(MUTANTS_SEEDS); do \
	    if $(call lane_unit_passes,$(MUTANTS_LANE_BUILD)/lane110,all,); then echo "mutant 110 passes seed $$seed"; exit 1; fi; \
	    if $(call lane_unit_passes,$(MUTANTS_LANE_BUILD)/lane110,early,+early_only); then echo "mutant 110 passes the early case, seed $$seed"; exit 1; fi; \
	    grep -m1 "BENCH FAIL sample" $(MUTANTS_LANE_BUILD)/lane110/early_$$seed.log; \
	done
	@echo "lane-unit-mutants: mutant 110 caught on seeds $(MUTANTS_SEEDS)"

# TOP MUTANT 104
MUTANTS_TOP_BUILD := build/mutants_top
MUTANTS_TOP_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/prescreen.json'))['files']))")
MUTANTS_TOP_GAPS = 30 40 61

# $(1): build folder, $(2): RTL folder. Loops stay rolled (--unroll-count 1)
# because the model's functions, inlined and unrolled into the bench's tasks,
# give a C++ file that takes more than half an hour to compile.
define top_credit_build
	mkdir -p $(1)
	verilator --binary --timing -j 2 --unroll-count 1 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	    --top-module top_credit_tb -Mdir $(1)/obj model/prescreen_model.sv tests/top_credit_tb.sv \
	    $(patsubst rtl/%,$(2)/%,$(MUTANTS_TOP_FILES)) \
	    sim/fakeram7_64x256.v sim/fakeram7_64x28.v sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v \
	    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; }
endef

top_credit_log = $(1)/gap$$gap.log
top_credit_run = $(1)/obj/Vtop_credit_tb +verilator+rand+reset+2 +verilator+seed+1 +gap=$$gap > $(top_credit_log)

# Every gap must pass on the RTL. The mutant copy counts as caught only where
# a run ends with a failed check of its own, so a crash or a missing log
# fails the target. Since the intake holds a block until its lane is free,
# the mutant passes every gap, and the target fails (signoff/pending).
top-credit-mutant:
	$(call top_credit_build,$(MUTANTS_TOP_BUILD)/design,rtl)
	for gap in $(MUTANTS_TOP_GAPS); do \
	    $(call top_credit_run,$(MUTANTS_TOP_BUILD)/design) && grep -q "^BENCH PASS" $(call top_credit_log,$(MUTANTS_TOP_BUILD)/design) \
	        && ! grep -q "BENCH FAIL" $(call top_credit_log,$(MUTANTS_TOP_BUILD)/design) \
	        || { echo "design fails gap $$gap"; exit 1; }; \
	done
	$(MUTANTS_PYTHON) scripts/mutant_rtl.py copy top104 $(MUTANTS_TOP_BUILD)/top104/rtl
	$(call top_credit_build,$(MUTANTS_TOP_BUILD)/top104,$(MUTANTS_TOP_BUILD)/top104/rtl)
	for gap in $(MUTANTS_TOP_GAPS); do \
	    $(call top_credit_run,$(MUTANTS_TOP_BUILD)/top104) || { echo "mutant 104 run ends in error, gap $$gap"; exit 1; }; \
	    grep -q "^BENCH FAIL with" $(call top_credit_log,$(MUTANTS_TOP_BUILD)/top104) \
	        || { echo "mutant 104 passes gap $$gap"; exit 1; }; \
	    grep "^BENCH FAIL gap" $(call top_credit_log,$(MUTANTS_TOP_BUILD)/top104) || exit 1; \
	done
	@echo "top-credit-mutant: mutant 104 caught at gaps $(MUTANTS_TOP_GAPS)"

# BOUNDED EQUIVALENCE PROOFS
# Each run is proof:task:expected status. The tasks expected to fail give
# each proof a bad input that it must reject.
PROOFS_BUILD := build/proofs
PROOF_MUTANTS = top101:feed_ce feed_we:feed_we lane108:bank_write bank_stuck:bank_stuck top16:thresh_acked
PROOF_RUNS = feed_ce:mutant:PASS feed_ce:write_reset:FAIL \
    bank_write:mutant:PASS bank_write:write_stuck:FAIL \
    thresh_acked:mutant:PASS thresh_acked:condition:PASS thresh_acked:echo_cut:FAIL
PROOF_COVERS = feed_ce:reached:PASS bank_write:reached:PASS thresh_acked:reached:PASS

proof_mutants = for pair in $(1); do \
	    $(MUTANTS_PYTHON) scripts/mutant_rtl.py module $${pair%%:*} $(PROOFS_BUILD)/mutants/$${pair\#*:}.sv || exit 1; \
	done

# $(1): runs. A run counts only with the status it is expected to end in,
# so an error, a time-out or an undecided bound fails the target.
proof_runs = failed=0; \
	for run in $(1); do \
	    proof=$${run%%:*}; rest=$${run\#*:}; task=$${rest%%:*}; expected=$${rest\#*:}; \
	    rm -rf $(PROOFS_BUILD)/$${proof}_$$task; \
	    (cd tests/proofs && sby -f $$proof.sby $$task -d ../../$(PROOFS_BUILD)/$${proof}_$$task > /dev/null 2>&1); \
	    status=$$(cut -d' ' -f1 $(PROOFS_BUILD)/$${proof}_$$task/status 2>/dev/null); \
	    if [ "$$status" = "$$expected" ]; then echo "$$proof $$task: $$status as expected"; \
	    else echo "$$proof $$task: $${status:-no status}, expected $$expected"; failed=1; fi; \
	done; \
	exit $$failed

proofs:
	mkdir -p $(PROOFS_BUILD)/mutants
	$(call proof_mutants,$(PROOF_MUTANTS))
	@$(call proof_runs,$(PROOF_RUNS))

# The phases that each bound must reach, as covers.
proof-covers:
	mkdir -p $(PROOFS_BUILD)/mutants
	$(call proof_mutants,$(PROOF_MUTANTS))
	@$(call proof_runs,$(PROOF_COVERS))

# The check asks whether feed 0 can read without credit. The target is kept
# to repeat the runs in tests/proofs/README.rst, and it fails, because the
# bound does not finish in its time limit.
proof-credit:
	mkdir -p $(PROOFS_BUILD)
	@$(call proof_runs,feed_credit:mutant:PASS)
