GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so each job runs in the real folder under build/ with its inputs
# one folder below. Libraries and netlists are named in scripts/checks.mk.
EQ_ROOT = $(shell readlink -f build)/checks
EQ_LANE = $(EQ_ROOT)/eq_lane
EQ_PRESCREEN = $(EQ_ROOT)/eq_prescreen
LANE_EQ_NETLIST ?= build/lane/synth.v
PRESCREEN_EQ_NETLIST ?= build/prescreen/synth.v
EQ_SYNTH_lane ?= build/lane/synth.v
EQ_SYNTH_prescreen ?= build/prescreen/synth.v
LANE_RTL_FILES = $(wildcard rtl/*.sv)
PRESCREEN_RTL_FILES = $(filter-out rtl/lane.sv,$(wildcard rtl/*.sv))
EQ_LANE_LIBS = $(call kit_libs,SS) $(foreach macro,$(LANE_MACROS),$(KIT_LIB_DIR)/$(macro).lib)
EQ_PRESCREEN_LIBS = $(call kit_libs,SS) $(foreach macro,$(PRESCREEN_MACROS),$(KIT_LIB_DIR)/$(macro).lib) \
    $(LANE_LIB_SLOW)
quoted_list = $(subst $() ,$(comma) ,$(foreach path,$(1),'$(abspath $(path))'))
comma := ,

.PHONY: check-equivalence-lane check-equivalence-prescreen

# STAGES
# Synthesis is run again with its stages written, and its netlist is compared
# with the flow's. Where they agree, the stages describe the netlist under test.
# $(call eq_stages,LEVEL,FOLDER,SCRIPT,ARGUMENTS)
define eq_stages
	rm -rf $(2)/in/st
	@mkdir -p $(2)/in
	EQCHECK_STAGES=$(2)/in/st EQCHECK_SYNTH_SCRIPT=$(3) \
	    $(GATESYN) tools/eqcheck_synth.tcl $(4) > $(2)/synth.log 2>&1 || { tail -5 $(2)/synth.log; exit 1; }
	tail -n +2 $(EQ_SYNTH_$(1)) > $(2)/flow_synth.tmp
	tail -n +2 $(2)/in/synth.v | cmp -s - $(2)/flow_synth.tmp \
	    && echo "stages of $(1): synthesis gives the flow's netlist again" \
	    || echo "stages of $(1): synthesis now gives another netlist than $(EQ_SYNTH_$(1))"
	rm -f $(2)/flow_synth.tmp
endef

$(EQ_LANE)/in/st/hints.lec: tools/synth.tcl tools/eqcheck_synth.tcl constraints/lane.sdc $(LANE_RTL_FILES)
	$(call eq_stages,lane,$(EQ_LANE),tools/synth.tcl,lane $(EQ_LANE)/in/synth.v constraints/lane.sdc $(LANE_RTL_FILES))

$(EQ_PRESCREEN)/in/st/hints.lec: tools/prescreen_synth.tcl tools/eqcheck_synth.tcl constraints/prescreen.sdc \
        $(PRESCREEN_RTL_FILES) $(LANE_LIB_SLOW)
	$(call eq_stages,prescreen,$(EQ_PRESCREEN),tools/prescreen_synth.tcl, \
	    $(EQ_PRESCREEN)/in/synth.v constraints/prescreen.sdc $(LANE_LIB_SLOW) $(PRESCREEN_RTL_FILES))

# REFERENCE
# The scan outputs are tied low in the RTL and stitched in the netlist, so
# both sides lose them.
$(EQ_LANE)/in/ref.v: $(LANE_RTL_FILES)
	@mkdir -p $(@D)
	$(GATESYN) ref --top lane $(addprefix --lib ,$(EQ_LANE_LIBS)) --remove-port scan_out --threads 4 \
	    -o $@ --findings $(@D)/ref.findings $(LANE_RTL_FILES) > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }

$(EQ_PRESCREEN)/in/ref.v: $(PRESCREEN_RTL_FILES) $(LANE_LIB_SLOW)
	@mkdir -p $(@D)
	$(GATESYN) ref --top prescreen $(addprefix --lib ,$(EQ_PRESCREEN_LIBS)) --remove-port scan_out --threads 4 \
	    -o $@ --findings $(@D)/ref.findings $(PRESCREEN_RTL_FILES) > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }

# JOBS
# Only exit 0 is a proof. Exit 2 (no answer) can hide a real difference.
# EQ_JOB_lane=lane_w4 takes the W = 4 derivative's lane job.
EQ_JOB_lane ?= lane
EQ_JOB_prescreen ?= prescreen

# The derivative's lane job lets an x of the reference take any value, so it
# stops if the reference holds other x than the input buffer's two reads past
# its last word.
EQ_X_FINDINGS_lane_w4 = x u_buffer.head_data|x Index in lane|x u_buffer.head_first

# $(call eq_job,LEVEL,FOLDER,NETLIST,LIBRARIES)
define eq_job
	$(if $(EQ_X_FINDINGS_$(EQ_JOB_$(1))),test "$$(grep '^x ' $(2)/in/ref.findings | paste -sd'|')" \
	    = "$(EQ_X_FINDINGS_$(EQ_JOB_$(1)))" || { echo "the reference of $(1) holds x that $(EQ_JOB_$(1)) does not allow"; exit 1; })
	$(PYTHON) scripts/drop_ports.py $(3) $(2)/in/net.v --top $(1) --port scan_out
	sed "s#@LIBS@#$(call quoted_list,$(4))#" tools/eqcheck_$(EQ_JOB_$(1)).yaml > $(2)/job.yaml
	rm -rf $(2)/out
	@mkdir -p $(2)/out
	cd $(2) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -o 'Verdict: .*' eqcheck.out | cut -c1-400; \
	    echo "equivalence $(1): exit $$status for $(3) against the RTL"; [ $$status -eq 0 ]
endef

check-equivalence-lane: $(EQ_LANE)/in/st/hints.lec $(EQ_LANE)/in/ref.v $(LANE_EQ_NETLIST)
	$(call eq_job,lane,$(EQ_LANE),$(LANE_EQ_NETLIST),$(EQ_LANE_LIBS))

check-equivalence-prescreen: $(EQ_PRESCREEN)/in/st/hints.lec $(EQ_PRESCREEN)/in/ref.v $(PRESCREEN_EQ_NETLIST)
	$(call eq_job,prescreen,$(EQ_PRESCREEN),$(PRESCREEN_EQ_NETLIST),$(EQ_PRESCREEN_LIBS))
