# Global route, repair on its parasitics, detailed route and antenna check

source $::env(SCRIPTS_DIR)/load.tcl
free_hold_cells route
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(RESULTS_DIR)/reports

# Global route
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on global routes. Moved and new cells get their routes in the incremental session.
estimate_parasitics -global_routing
global_route -start_incremental
flow_hook repair
repair_design

# Hold first, so that setup repair is not taken back for the hold slack that it would cost on paths
# that the placement's margin left short
repair_timing -hold -hold_margin $hold_margin_routed
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_routed
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set drc_report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report
puts "route: $violations violations left"
set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
puts "antennas: $antenna_faults nets break the rules"

# Reports
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/route_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/route_hold_paths.txt

save_stage 1
