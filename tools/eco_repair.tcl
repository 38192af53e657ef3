# laypnr: repair on wires extracted with the kit update's rules, which
# reroutes what it changes. The frozen logic allows sizes and buffers only, so
# no step swaps pins, rebuilds logic or copies registers.
set_opt_config -keep_logic 1 -copy_registers off
repair_routed_timing \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(ECO_RCX_RULES)]
