# Setup and hold repair on extracted parasitics. Each round routes the changed nets, extracts
# again and is undone where it loses.
repair_routed_timing -rounds $::eco_rounds -hold_margin $::hold_margin_extracted \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(RESULTS_DIR)/reports/eco_drc.rpt]
