# Release 1.2 ECO: the thermal throttle, added to release 1.1's routed and filled top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/functional_eco.tcl
free_hold_cells eco
set ::scan_en_free 1
set ::clock_tree_built 1
# Paths whose hold sign-off reads worse than the flow's extraction are timed harder here, as in the
# level's own ECO stage
read_constraints $::env(SDC_FILE) [expr {[info exists eco_hold_exceptions] ? $eco_hold_exceptions : ""}]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports

# Start state: every cell with its place, status and size
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
puts "eco: [dict size $start_cells] start cells without fill"

# Flops whose next state changes, and their timing before
set rdata_bits {0 1 2 3 4 5 6 7 8 9 16}
set changed_flops {}
foreach bit $rdata_bits {
  lappend changed_flops [register u_register_block.s_axi_rdata\[$bit\]]
}
lappend changed_flops [register u_register_block.s_axi_bresp\[1\]] [register u_register_block.s_axi_rresp\[1\]] \
  [register u_dispatch.element_ready_reg]
set changed_ends [lmap flop $changed_flops {get_pins [$flop getName]/D}]

extract_parasitics -ext_model_file $::env(RCX_RULES)
file delete $reports/eco_changed_before.txt $reports/eco_changed_after.txt
foreach end $changed_ends {
  report_checks -path_delay max -to $end -format end -digits 1 >> $reports/eco_changed_before.txt
  report_checks -path_delay min -to $end -format end -digits 1 >> $reports/eco_changed_before.txt
}

global_route -start_incremental

# Nets of release 1.1 that the throttle logic reads. Flops give their inverted output, ports
# their signal past the input buffer.
set nets [dict create]
set ::eco_new_cells {}
set input_buffer BUFx2_ASAP7_75t_R
foreach port {test_mode s_axi_aresetn rst_n s_axi_awvalid s_axi_wvalid s_axi_arvalid element_valid} {
  dict set nets $port [port_signal $port $input_buffer]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set nets s_axi_awaddr\[$bit\] [port_signal s_axi_awaddr\[$bit\] $input_buffer]
  dict set nets s_axi_araddr\[$bit\] [port_signal s_axi_araddr\[$bit\] $input_buffer]
}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set nets s_axi_wdata_limit\[$bit\] [port_signal s_axi_wdata\[$bit\] $input_buffer]
  dict set nets sensor_code_n\[$bit\] [pin_net [register u_sensor_interface.sensor_code\[$bit\]] QN]
}
dict set nets s_axi_wdata_enable [port_signal s_axi_wdata\[16\] $input_buffer]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set nets s_axi_wstrb\[$bit\] [port_signal s_axi_wstrb\[$bit\] $input_buffer]
}
foreach {signal name} {
  axi_reset_stage_n u_axi_reset.stage[1]
  core_reset_stage_n u_core_reset.stage[4]
  write_ready_n u_register_block.write_ready
  arready_n u_register_block.s_axi_arready
  rvalid_n u_register_block.s_axi_rvalid
  core_ready_n core_ready
  sensor_ready_n u_sensor_interface.u_ready_sync.stage2
  read_select_status_n u_register_block.read_select[2]
  sensor_code_valid_n u_sensor_interface.sensor_code_valid
} {
  dict set nets $signal [pin_net [register $name] QN]
}
dict set nets element_ready [output_source element_ready]

# Each changed flop's old next state feeds the new logic, and the logic's output takes its place
set outputs {}
foreach flop $changed_flops signal {
  rdata_next[0] rdata_next[1] rdata_next[2] rdata_next[3] rdata_next[4] rdata_next[5]
  rdata_next[6] rdata_next[7] rdata_next[8] rdata_next[9] rdata_next[10]
  bresp_next rresp_next ready_next
} {
  set old_signal [regsub {_next} $signal {_next_old}]
  dict set nets $old_signal [pin_net $flop D]
  set net [odb::dbNet_create $block eco_throttle_[string map {[ _ ] {}} $signal]]
  dict set nets $signal $net
  lappend outputs $flop $net
}

# The new registers take the names that synthesis gives them in the changed RTL
set reference [open $::env(ECO_REFERENCE)]
set reference_text [read $reference]
close $reference
set registers [dict create]
foreach {name rtl_name} {
  thermal_limit u_register_block.thermal_limit
  throttle_enable u_register_block.throttle_enable
  read_select_thermal u_register_block.read_select[10]
  throttle u_dispatch.throttle
  gap u_dispatch.gap
} {
  foreach bit {"" [0] [1] [2] [3] [4] [5] [6] [7] [8] [9]} {
    if {[regexp "\\\\([string map {[ \\[ ] \\] . \\.} $rtl_name$bit]\\$\\S+) " $reference_text -> full_name]} {
      dict set registers $name$bit $full_name
    }
  }
}
puts "eco: [dict size $registers] registers named after the changed RTL's synthesis"

# The throttle logic
set cells [add_cells $::env(ECO_LOGIC) eco_throttle_ $nets {s_axi_aclk clk} $registers]
foreach {flop net} $outputs {
  [$flop findITerm D] connect $net
}
set added [concat $::eco_new_cells $cells]
puts "eco: [llength $cells] cells of the throttle logic, [llength $::eco_new_cells] input buffers"
place_near_pins $cells

# Clocks: each new flop on the nearest leaf of its own clock's tree, behind no clock gate and
# with no inversion, so that it takes the rising edge
set flops {}
foreach inst $cells {
  if {[$inst findITerm $::scan_clock_pin] ne "NULL"} {
    lappend flops $inst
  }
}
set leaves [dict create]
foreach port {s_axi_aclk clk} {
  dict set leaves $port [lmap net [clock_leaves $port] {expr {[inversions $net] % 2 ? [continue] : $net}}]
}
set leaf_report [open $reports/eco_clock_leaves.txt w]
foreach flop $flops {
  set port [expr {[string match u_register_block.* [$flop getName]] ? "s_axi_aclk" : "clk"}]
  set leaf [nearest_leaf $flop [dict get $leaves $port]]
  [$flop findITerm $::scan_clock_pin] connect $leaf
  puts $leaf_report "[$flop getName] $port [$leaf getName]"
}
close $leaf_report

# Scan: every new flop joins the chain of a nearby flop of its own clock
set chain_report [open [file dirname $::env(FLOW_INPUT)]/reports/scan_chains.txt]
set chain_lines [split [string trimright [read $chain_report] \n] \n]
close $chain_report
set start_chain_lines $chain_lines
foreach flop $flops {
  set leaf [pin_net $flop $::scan_clock_pin]
  set port [expr {[string match u_register_block.* [$flop getName]] ? "s_axi_aclk" : "clk"}]
  set candidates {}
  foreach net [dict get $leaves $port] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $start_cells [$inst getName]]
          && [$inst findITerm $::scan_in_pin] ne "NULL" && ![regexp $::falling_scan_flops [[$inst getMaster] getName]]} {
        lappend candidates $inst
      }
    }
  }
  set before [insert_in_chain $flop $candidates]
  set at [lsearch -exact $chain_lines "  [$before getName]"]
  if {$at < 0} {
    flow_fail "[$before getName] is in no chain of the listing"
  }
  set chain_lines [linsert $chain_lines [expr {$at + 1}] "  [$flop getName]"]
  puts "eco: [$flop getName] joins the chain behind [$before getName]"
}
set chain_report [open $reports/scan_chains.txt w]
puts $chain_report [join $chain_lines \n]
close $chain_report

# Chain lengths in scan cells, a bank chain counted as one entry
proc chain_lengths {lines} {
  set lengths {}
  foreach line $lines {
    if {[regexp {^chain (\S+)} $line -> chain]} {
      dict set lengths $chain 0
    } elseif {[regexp {^  \S} $line] && ![regexp {^  lockup } $line]} {
      dict incr lengths $chain
    }
  }
  return $lengths
}
set lengths_report [open $reports/eco_chain_lengths.txt w]
set lengths_before [chain_lengths $start_chain_lines]
dict for {chain length} [chain_lengths $chain_lines] {
  puts $lengths_report "$chain [dict get $lengths_before $chain] $length"
}
close $lengths_report

# Legal sites for the new cells alone. Every start cell stays locked until the repair is done,
# since the repair's own legalization would otherwise make room among them.
lock_start_cells $start_cells LOCKED
detailed_placement
check_placement -verbose
check_start_places $start_cells

# Only the nets of the new cells are routed again
set changed_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [net_of $iterm]
    if {$net ne "" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed_nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# Setup and hold repair on the changed paths: every start cell is held as it is. Setup is aimed at
# release 1.1's own worst slack, about 50 ps at sign-off, so that the change does not set the
# block's worst path.
set ::eco_setup_margin 50
dict for {name state} $start_cells {
  [$block findInst $name] setDoNotTouch 1
}
flow_hook repair
flow_hook eco
lock_start_cells $start_cells ""
check_placement -verbose
check_start_places $start_cells
set drc_report [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report
puts "eco: $violations routing violations left"
set antenna_faults [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $antenna_faults nets break the antenna rules"

# Reports
set total 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr total
  }
}
puts "eco: $total cells added in all"
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach end [concat $changed_ends [lmap flop $flops {get_pins [$flop getName]/D}]] {
  report_checks -path_delay max -to $end -format end -digits 1 >> $reports/eco_changed_after.txt
  report_checks -path_delay min -to $end -format end -digits 1 >> $reports/eco_changed_after.txt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -through [get_pins -of [get_nets [dict keys $changed_nets]]] -group_path_count 10 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/eco_setup_paths.txt
report_checks -path_delay min -through [get_pins -of [get_nets [dict keys $changed_nets]]] -group_path_count 10 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/eco_hold_paths.txt

save_stage 1
