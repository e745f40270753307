# Setup and hold repair on extracted parasitics. Each round routes the changed nets, extracts
# again and is undone where it loses.
# A level whose settings turn hold padding off gets hold cells only at the ends below the margin.
set hold_args {}
if {[info exists ::eco_hold_padding] && !$::eco_hold_padding} {
  set hold_args [list -hold_args {-hold_missed_only}]
}
# A stage that sets eco_setup_margin aims its setup repair that far past zero
if {[info exists ::eco_setup_margin]} {
  lappend hold_args -setup_margin $::eco_setup_margin
}
repair_routed_timing -rounds $::eco_rounds -hold_margin $::hold_margin_extracted {*}$hold_args \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(RESULTS_DIR)/reports/eco_drc.rpt]
