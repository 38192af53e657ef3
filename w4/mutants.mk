# SURVIVING MUTANTS AT W = 4
# Sign-off's mutants check on the derivative's lane leaves mutants 10, 17 and
# 25. The W = 4 copy of the lane's unit bench catches 17 and 25 on mutant
# copies of the derivative's RTL, and a bounded equivalence proof covers 10, which no legal
# stream shows. The copies put each change behind a parameter, as sign-off's
# netlist mutants do, so that only the named bank carries it.
W4_MUTANTS := $(W4)/mut
W4_MUTANTS_SEEDS = 1 2 3

.PHONY: lane-unit-w4-mutants proofs-w4 proof-covers-w4

# $(1): mutant, $(2): RTL folder
w4_mutant_copy = rm -rf $(2) && mkdir -p $(2) && cp $(W4_SRC)/rtl/*.sv $(2)/ && \
	case $(1) in \
	17) perl -0pi -e 's/module hist_bank \#\(\n/module hist_bank \#(\n  parameter bit VALID_STUCK = 1'"'"'b0,\n/ or die; \
	        s/      fwd1_valid <= s3_write;/      fwd1_valid <= VALID_STUCK ? 1'"'"'b1 : s3_write;/ or die' $(2)/hist_bank.sv \
	    && perl -0pi -e 's/hist_bank \#\(\.ADDR_BITS\(7\)\) u_pipe \(/hist_bank \#(.ADDR_BITS(7), .VALID_STUCK(k == 3)) u_pipe (/ or die' \
	        $(2)/lane.sv;; \
	25) perl -0pi -e 's/module hist_bank \#\(\n/module hist_bank \#(\n  parameter bit WHOLE_STUCK = 1'"'"'b0,\n/ or die; \
	        s/    fwd1_whole   <= s3_whole;/    fwd1_whole   <= WHOLE_STUCK ? 1'"'"'b0 : s3_whole;/ or die' $(2)/hist_bank.sv \
	    && perl -0pi -e 's/hist_bank \#\(\.ADDR_BITS\(7\)\) u_pipe \(/hist_bank \#(.ADDR_BITS(7), .WHOLE_STUCK(k == 0)) u_pipe (/ or die' \
	        $(2)/lane.sv;; \
	*) false;; \
	esac

# LANE MUTANTS 17 AND 25
# 17 sets fwd1_valid in every cycle out of reset in pair bank 3, so an idle
# slot leaves a forwarding entry of zero at est_addr 0. The constant zero
# sample with gaps (sample 12) updates that counter two slots later and
# gives h1 44 against 0. 25 holds fwd1_whole at 0 in pair bank 0, so a
# pair two slots behind a whole-word write to its word is forwarded only
# where the two counter fields match. The bench copy ends with two samples
# sent back to back. All bank 0 pairs of the first but the last fall in
# counter 0 of word 126, and the last in counter 2, which the estimator's
# reads carry as their counter field. The second sample's first pair falls
# in counter 0 of word 126 two slots after the estimator's read of that word,
# so the mutant adds the first sample's 255 counts to it and gives h1 0
# against 11 (kind 11) on every seed. Seeds 1 and 3 also fail on sample 0,
# where the first pair after the bank clear adds to the word's power-up
# contents.
W4_MUTANT_UNIT_FILES = $(patsubst rtl/%,%,$(W4_LANE_RTL))
W4_MUTANT_25_FAILURE = ^BENCH FAIL sample [0-9]* (kind 11)

# The unit bench's build with its W = 4 copy in place of the released one
w4_unit_bench_build = $(subst tests/lane_unit_tb.sv,$(W4_SRC)/tests/lane_unit_tb.sv,$(unit_bench_build))

lane-unit-w4-mutants: w4-src
	$(call w4_unit_bench_build,$(W4_MUTANTS)/unit_design,-GW=4 $(W4_LANE_UNIT_RTL)) || { tail -20 $(W4_MUTANTS)/unit_design/build.log; exit 1; }
	$(call unit_bench_run,$(W4_MUTANTS)/unit_design,+class_rule=2,run)
	for mutant in 17 25; do \
	    $(call w4_mutant_copy,$$mutant,$(W4_MUTANTS)/lane$$mutant/rtl) || exit 1; \
	done
	for mutant in 17 25; do \
	    $(call w4_unit_bench_build,$(W4_MUTANTS)/lane$$mutant,-GW=4 $(addprefix $(W4_MUTANTS)/lane$$mutant/rtl/,$(W4_MUTANT_UNIT_FILES))) \
	        || { tail -20 $(W4_MUTANTS)/lane$$mutant/build.log; exit 1; }; \
	done
	for mutant in 17 25; do for seed in $(W4_MUTANTS_SEEDS); do \
	    log=$(W4_MUTANTS)/lane$$mutant/run_$$seed.log; \
	    $(W4_MUTANTS)/lane$$mutant/obj/Vlane_unit_tb +verilator+rand+reset+2 +verilator+seed+$$seed +class_rule=2 > $$log; \
	    failure="^BENCH FAIL sample"; [ $$mutant = 25 ] && failure="$(W4_MUTANT_25_FAILURE)"; \
	    grep -q "$$failure" $$log || { echo "mutant $$mutant passes seed $$seed"; exit 1; }; \
	    echo "mutant $$mutant, seed $$seed: $$(grep -m1 "$$failure" $$log)"; \
	done; done
	@echo "lane-unit-w4-mutants: mutants 17 and 25 caught on seeds 1 to 3"

# BOUNDED EQUIVALENCE PROOFS
# Lane mutant 10 and top mutants 15 and 100 (release 1.x's 16 and 101), each
# on mutated copies of the derivative's own RTL. Each run is
# proof:task:expected status, and an error, a time-out or an undecided bound
# fails the target. The tasks expected to fail give each proof a bad input
# that it must reject. buffer_pointers proves by induction that the lane
# buffer's pointers stay below its depth of 24.
W4_PROOFS := $(W4_MUTANTS)/proofs
W4_PROOF_MUTANTS = $(addprefix $(W4_PROOFS)/mutants/,buffer_first.sv feed_ce.sv feed_we.sv thresh_acked.sv \
    buffer_wrap24.sv)
W4_PROOF_RUNS = buffer_first:mutant:PASS buffer_first:any_first:FAIL \
    feed_ce:mutant:PASS feed_ce:write_reset:FAIL \
    thresh_acked:mutant:PASS thresh_acked:condition:PASS thresh_acked:echo_cut:FAIL \
    buffer_pointers:bound:PASS buffer_pointers:wrap24:FAIL
W4_PROOF_COVERS = buffer_first:reached:PASS feed_ce:reached:PASS thresh_acked:reached:PASS \
    buffer_pointers:reached:PASS

w4_proof_runs = failed=0; \
	for run in $(1); do \
	    proof=$${run%%:*}; rest=$${run\#*:}; task=$${rest%%:*}; expected=$${rest\#*:}; \
	    rm -rf $(W4_PROOFS)/$${proof}_$$task; \
	    (cd w4/proofs && sby -f $$proof.sby $$task -d ../../$(W4_PROOFS)/$${proof}_$$task > /dev/null 2>&1); \
	    status=$$(cut -d' ' -f1 $(W4_PROOFS)/$${proof}_$$task/status 2>/dev/null); \
	    if [ "$$status" = "$$expected" ]; then echo "$$proof $$task: $$status as expected"; \
	    else echo "$$proof $$task: $${status:-no status}, expected $$expected"; failed=1; fi; \
	done; \
	exit $$failed

# Lane mutant 10 holds word_first[21] at 0 in every cycle, as sign-off's does.
$(W4_PROOFS)/mutants/buffer_first.sv: $(W4_SRC)/applied
	mkdir -p $(dir $@)
	perl -0pe 's/^module lane_buffer #\(/module lane_buffer_mutant #(/m or die; \
	    s/(      word_first\[write_ptr\] <= in_first;\n    end\n)/$$1    word_first[21] <= 1'"'"'b0;\n/ or die' \
	    $(W4_SRC)/rtl/lane_buffer.sv > $@.tmp
	mv $@.tmp $@

# Top mutant 100 drops the reset of ram_ce. The bad input drops ram_we's as
# well, so the extra access in reset can be a write.
$(W4_PROOFS)/mutants/feed_ce.sv: $(W4_SRC)/applied
	mkdir -p $(dir $@)
	perl -0pe 's/^module feed #\(/module feed_mutant #(/m or die; \
	    s/(    if \(!rst_core_n\) begin\n)      ram_ce <= 1'"'"'b0;\n/$$1      ram_ce <= write_low || write_high || read_go;\n/ or die' \
	    $(W4_SRC)/rtl/feed.sv > $@.tmp
	mv $@.tmp $@

$(W4_PROOFS)/mutants/feed_we.sv: $(W4_SRC)/applied
	mkdir -p $(dir $@)
	perl -0pe 's/^module feed #\(/module feed_mutant #(/m or die; \
	    s/(    if \(!rst_core_n\) begin\n)      ram_ce <= 1'"'"'b0;\n      ram_we <= 1'"'"'b0;\n/$$1      ram_ce <= write_low || write_high || read_go;\n      ram_we <= write_low || write_high;\n/ or die' \
	    $(W4_SRC)/rtl/feed.sv > $@.tmp
	mv $@.tmp $@

# Top mutant 15 takes acked as ack_seen alone. Only u_thresh carries it, so
# the register block is written too, renamed, with that instance switched.
$(W4_PROOFS)/mutants/thresh_acked.sv: $(W4_SRC)/applied
	mkdir -p $(dir $@)
	perl -0pe 's/^module cdc_req \(/module cdc_req_mutant (/m or die; \
	    s/  assign acked = req && ack_seen;/  assign acked = ack_seen;/ or die' \
	    $(W4_SRC)/rtl/cdc_req.sv > $@.tmp
	perl -0pe 's/^module ahb_regs #\(/module ahb_regs_mutant #(/m or die; \
	    s/^  cdc_req u_thresh \(/  cdc_req_mutant u_thresh (/m or die' \
	    $(W4_SRC)/rtl/ahb_regs.sv >> $@.tmp
	mv $@.tmp $@

# The pointer proof's bad input lets write_ptr reach 24 before it wraps. The
# copy keeps the module's name because it replaces the buffer in its task.
$(W4_PROOFS)/mutants/buffer_wrap24.sv: $(W4_SRC)/applied
	mkdir -p $(dir $@)
	perl -0pe 's/write_ptr <= \(write_ptr == POINTER_BITS'"'"'\(DEPTH - 1\)\)/write_ptr <= (write_ptr == POINTER_BITS'"'"'(DEPTH))/ or die' \
	    $(W4_SRC)/rtl/lane_buffer.sv > $@.tmp
	mv $@.tmp $@

proofs-w4: w4-src $(W4_PROOF_MUTANTS)
	@$(call w4_proof_runs,$(W4_PROOF_RUNS))

proof-covers-w4: w4-src $(W4_PROOF_MUTANTS)
	@$(call w4_proof_runs,$(W4_PROOF_COVERS))
