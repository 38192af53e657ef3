# laypnr: repair on extracted parasitics after detailed routing, with the
# kit's rules, which reroutes what it changes. Hold that met on global routes
# missed by up to 25 ps once the routes were extracted. The hold margin is
# the flow's HOLD_SLACK_MARGIN, which this step does not see. Setup keeps
# 35 ps in hand, so that the 30 ps setup reserve of the design review survives.
# A grade names its own setup margin in ROUTED_SETUP_MARGIN, and a level on an
# updated kit its rules in RCX_RULES.
set setup_margin 35
if {[info exists ::env(ROUTED_SETUP_MARGIN)]} {
  set setup_margin $::env(ROUTED_SETUP_MARGIN)
}
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(RCX_RULES)]} {
  set rules $::env(RCX_RULES)
}
repair_routed_timing \
  -setup_margin $setup_margin \
  -hold_margin 10 \
  -extract_args [list -ext_model_file $rules]
