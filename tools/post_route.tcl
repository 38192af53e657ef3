# laypnr: repair on extracted parasitics after detailed routing, with the
# kit's rules, which reroutes what it changes. Hold that met on global routes
# missed by up to 25 ps once the routes were extracted. The hold margin is
# the flow's HOLD_SLACK_MARGIN, which this step does not see. Setup keeps
# 35 ps in hand, so that the 30 ps setup reserve of the design review survives.
repair_routed_timing \
  -setup_margin 35 \
  -hold_margin 10 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
