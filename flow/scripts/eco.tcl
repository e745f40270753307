# Timing repair on the routed design with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
free_hold_cells eco
set ::scan_en_free 1
set ::clock_tree_built 1
# Paths whose hold sign-off reads worse than this stage's extraction are timed harder here alone
read_constraints $::env(SDC_FILE) [expr {[info exists eco_hold_exceptions] ? $eco_hold_exceptions : ""}]
set_propagated_clock [all_clocks]
set reports $::env(RESULTS_DIR)/reports

flow_hook repair
flow_hook eco
check_placement -verbose
if {[file exists $reports/eco_drc.rpt]} {
  set drc_report [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $drc_report]]
  close $drc_report
  puts "eco: $violations routing violations left"
}

# Reports
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/eco_hold_paths.txt

save_stage 1
