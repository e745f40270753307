# Repair and detailed placement

source $::env(SCRIPTS_DIR)/load.tcl
set ::scan_en_free 1
read_constraints $::env(SDC_FILE)

estimate_parasitics -placement
flow_hook repair
buffer_ports -inputs -outputs

# A level may keep its output buffers at the size that buffer_ports gives them
if {[info exists output_buffers_kept] && $output_buffers_kept} {
  set kept {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend kept [[$iterm getInst] getName]
      }
    }
  }
  set_dont_touch [get_cells $kept]
  puts "place: [llength $kept] output buffers kept at their size"
}
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
check_constrained
check_scan_enable $scan_enable

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(RESULTS_DIR)/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/reports/place_electrical.txt

save_stage
