# Clock tree, then setup and hold repair at the slow and fast corners

source $::env(SCRIPTS_DIR)/load.tcl
free_hold_cells cts
set ::scan_en_free 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# Clock wires on their own layer
set_wire_rc -clock -layer $clock_wire_layer

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers, which costs hold buffers on every SRAM input. Their clock pins leave the net here
# and join the register tree afterwards. A level without sram_clock_pin has hardened partitions
# for macros, and these stay on the tree, which balances them by their views' insertion delay.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![info exists sram_clock_pin] || ![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    flow_fail "[$inst getName]/$sram_clock_pin is on no net"
  }
  lappend sram_clocks $iterm
  $iterm disconnect
}

# A level may build its clocks with a structure of its own
if {[info exists clock_structure] && $clock_structure ne ""} {
  source $::env(DESIGN_DIR)/$clock_structure
} else {
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
}

# Leaf nets of the tree: register clock nets that reach the clock port through buffers alone, so
# that no SRAM lands behind a clock gate, and through as many as most registers do, so that the
# SRAMs are clocked with the registers
proc buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp $::buffer_cells [[$inst getMaster] getName]]} {
        return $inst
      }
      return ""
    }
  }
  return ""
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Buffers between a net and the clock port, or -1 where a clock gate lies between
proc buffer_depth {net} {
  set depth 0
  while {![llength [$net getBTerms]]} {
    set driver [buffer_driver $net]
    if {$driver eq ""} {
      return -1
    }
    set net [buffer_input $driver]
    incr depth
  }
  return $depth
}

set leaves {}
set registers_at {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [buffer_driver $net]
  set registers [llength [lmap iterm [$net getITerms] {
    expr {[[[$iterm getInst] getMaster] isSequential] ? $iterm : [continue]}
  }]]
  set depth [buffer_depth $net]
  if {$driver ne "" && $registers && $depth > 0} {
    lappend leaves [list $net $driver $depth]
    dict incr registers_at $depth $registers
  }
}
if {![llength $leaves]} {
  flow_fail "the clock tree has no ungated leaf net with registers"
}
set common_depth [lindex [lsort -integer -stride 2 -index 1 -decreasing $registers_at] 0]

# Each SRAM gets a buffer of its own beside the leaf buffer nearest its clock pin, driven from the
# same net, so that it is clocked with that leaf's registers without loading them
set dbu [$block getDbUnitsPerMicron]
foreach iterm $sram_clocks {
  set name [[$iterm getInst] getName]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set nearest 1e12
  foreach leaf $leaves {
    lassign $leaf net driver depth
    if {$depth != $common_depth} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $driver
    }
  }
  set parent [buffer_input $best]
  for {set level 0} {[info exists sram_clock_lead] && $level < $sram_clock_lead} {incr level} {
    set upper [buffer_driver $parent]
    if {$upper eq ""} {
      break
    }
    set parent [buffer_input $upper]
  }
  $iterm connect $parent
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list "$name/$sram_clock_pin"] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clkbuf -net_name sram_clknet
  [$iterm getNet] setSigType CLOCK
  puts [format "clock: %s/%s from %s beside %s, %d buffers deep, %.1f um from it" $name $sram_clock_pin \
    [$parent getName] [$best getName] $common_depth [expr {$nearest / double($dbu)}]]
}

# Related clocks meet at the same mean arrival. A clock whose tree is shallower than its
# reference's gets inverter pairs between its port and its tree, one pair at a time, until the gap
# is under half a pair's delay. Buffers would delay the falling edge more than the rising one (by
# about 6 ps a buffer at the slow corner), and the falling edge opens the lockup latches. Each edge
# crosses a pair as one rise and one fall, so both edges are delayed alike. Nets and cells get
# different names, since a parasitics file maps both through one table of names.
proc insert_inverter_pair {bterm master name location} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set inner [odb::dbNet_create $block ${name}_middle]
  set outer [odb::dbNet_create $block ${name}_out]
  set first [odb::dbInst_create $block $master ${name}_a]
  set second [odb::dbInst_create $block $master ${name}_b]
  foreach inst [list $first $second] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    connect_supplies $inst
  }
  foreach load $loads {
    $load disconnect
    $load connect $outer
  }
  lassign $::clock_delay_pins input output
  [$first findITerm $input] connect $port_net
  [$first findITerm $output] connect $inner
  [$second findITerm $input] connect $inner
  [$second findITerm $output] connect $outer
  $inner setSigType CLOCK
  $outer setSigType CLOCK
}

if {[info exists balanced_clocks]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set inverter [[ord::get_db] findMaster $clock_delay_inverter]
  if {$inverter eq "NULL"} {
    flow_fail "no cell $clock_delay_inverter for the clock delay chains"
  }
  foreach {clock reference} $balanced_clocks {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set location [list [$box xMin] [$box yMin]]
    estimate_parasitics -placement
    set target [mean_clock_arrival $reference slow]
    set added 0
    set step 0
    while 1 {
      set gap [expr {$target - [mean_clock_arrival $clock slow]}]
      if {$gap < $step / 2} {
        break
      }
      if {[incr added] > 60} {
        flow_fail "$clock is still [format %.1f $gap] ps ahead of $reference"
      }
      set before [mean_clock_arrival $clock slow]
      insert_inverter_pair $bterm $inverter ${clock}_delay_$added $location
      estimate_parasitics -placement
      set step [expr {[mean_clock_arrival $clock slow] - $before}]
    }
    puts [format "clock: %s %d inverter pairs behind its port, %.1f ps from %s" $clock $added $gap $reference]
  }
}

# Scan chains in the order of the tree's leaves
source $::env(SCRIPTS_DIR)/scan_reorder.tcl
if {[info exists lockup_taps] && $lockup_taps} {
  source $::env(SCRIPTS_DIR)/latch_taps.tcl
}

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
flow_hook repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_placed
detailed_placement
check_placement -verbose
check_constrained

# Reports
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(RESULTS_DIR)/reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(RESULTS_DIR)/reports/cts_hold_paths.txt

save_stage
