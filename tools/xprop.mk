# FOUR-STATE RESET CHECK
# Resets both domains and checks that no control output is unknown after
# reset has acted. The clock gate takes the kit's own cell model.
XPROP_BUILD ?= build/xprop
XPROP_RTL ?= $(sort $(wildcard rtl/*.sv))
XPROP_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-xprop:
	@mkdir -p $(XPROP_BUILD)
	$(POPPY) sim -v $(XPROP_CELLS) $(XPROP_RTL) $(wildcard sim/*.v) tests/xprop_tb.sv \
	    --top xprop_tb --seed 1 > $(XPROP_BUILD)/xprop.log 2>&1 || { tail -20 $(XPROP_BUILD)/xprop.log; exit 1; }
	tail -3 $(XPROP_BUILD)/xprop.log
