# Core clock: a trunk along the spine and a branch for each bank column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_port [get_full_name [lindex [get_property [get_clocks $core_clock] sources] 0]]
set port_net [[$block findBTerm $core_port] getNet]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
lassign $clock_trunk_pins trunk_input trunk_output

# Spine and columns, from the banks as placed
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_y0 [$die yMin]
set spine_y1 [$die yMax]
set column_spans {}
foreach banks $bank_columns {
  set x0 [$die xMax]
  set x1 [$die xMin]
  foreach name $banks {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    if {[$box yMax] < $die_middle} {
      set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    } else {
      set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    }
  }
  lappend column_spans [list $x0 $x1]
}
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]
set tap_x [lmap span $column_spans {expr {([lindex $span 0] + [lindex $span 1]) / 2}}]

# A column's stretch of the spine reaches halfway into the channels on either side
set column_edges {}
for {set column 1} {$column < [llength $column_spans]} {incr column} {
  lappend column_edges [expr {([lindex $column_spans $column-1 1] + [lindex $column_spans $column 0]) / 2}]
}
proc column_at {x} {
  set column 0
  foreach edge $::column_edges {
    if {$x >= $edge} {
      incr column
    }
  }
  return $column
}

# The trunk passes the sensor on its south side, clear of its keep-out
set sensor_box [[$block findInst $sensor_instance] getBBox]
set trunk_y [expr {[$sensor_box yMin] - round(($sensor_keepout_um + $clock_trunk_clearance_um) * $dbu)}]

# Trunk buffers go onto the nearest row, on a site; detailed placement settles overlaps later
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set best ""
  set nearest 1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] - [$::trunk_master getWidth]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $row
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin]
  $inst setPlacementStatus PLACED
  connect_supplies $inst
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm $::trunk_input] connect $input
  [$inst findITerm $::trunk_output] connect $output
  lappend ::trunk_buffers $inst
  return $output
}

# Buffers from one point to another, evenly spaced and no further apart than a step, the last at
# the far end. Returns the net of the last.
proc trunk_run {name input from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / ($::clock_trunk_step_um * $::dbu))))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {round($x0 + ($x1 - $x0) * $i / double($count))}]
    set y [expr {round($y0 + ($y1 - $y0) * $i / double($count))}]
    set net [trunk_buffer ${name}_$i $x $y $net]
  }
  return $net
}

# Sinks by column. A clock gate goes with the column that holds most of its registers.
set sinks {}
set gated_nets {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set column [column_at [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[regexp $clock_gate_cells [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm $clock_gate_output] getNet]
    set counts {}
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        set load_box [[$load getInst] getBBox]
        dict incr counts [column_at [expr {([$load_box xMin] + [$load_box xMax]) / 2}]]
      }
    }
    set column [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    lappend gated_nets $gated
  }
  dict lappend sinks $column $iterm
}

# Trunk: from the port to the middle of the spine, then west and east to a split between two
# columns, then to each column's tap
set trunk_buffers {}
set port_box [[$block findBTerm $core_port] getBBox]
set port_point [list [$port_box xMax] $trunk_y]
set middle [list [expr {([$die xMin] + [$die xMax]) / 2}] $trunk_y]
set stem [trunk_run clktrunk_stem $port_net $port_point $middle]
set halves [expr {[llength $tap_x] / 2}]
set tap_nets {}
foreach side {west east} first [list 0 $halves] {
  set pair [lrange $tap_x $first [expr {$first + 1}]]
  set split [list [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}] $spine_middle]
  set split_net [trunk_run clktrunk_$side $stem $middle $split]
  foreach x $pair column [list $first [expr {$first + 1}]] {
    lappend tap_nets [trunk_run clktrunk_tap$column $split_net $split [list $x $spine_middle]]
  }
}

# Each column's sinks move onto its tap
foreach column [lsort -integer [dict keys $sinks]] {
  set tap [lindex $tap_nets $column]
  foreach iterm [dict get $sinks $column] {
    $iterm disconnect
    $iterm connect $tap
  }
}
detailed_placement

# The gated nets are built first, alone, and none of them waits for the taps' registers, which
# have no tree yet. The tap trees then count the delay behind each gate and clock the gate that
# much earlier. One call with all the nets listed leaves the gated branches unbalanced.
set other_clock_nets {}
foreach clock [all_clocks] {
  if {[get_name $clock] eq $core_clock} {
    continue
  }
  foreach source [get_property $clock sources] {
    lappend other_clock_nets [get_full_name [get_nets -of_objects $source]]
  }
}
set tree_options [list -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter]
clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] -no_tree_balance {*}$tree_options
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets {$net getName}] $other_clock_nets] {*}$tree_options

foreach column [lsort -integer [dict keys $sinks]] {
  puts [format "clock: column %d tap %s with %d sinks" $column [[lindex $tap_nets $column] getName] \
    [llength [dict get $sinks $column]]]
}
puts "clock: [llength $trunk_buffers] trunk buffers, [llength $gated_nets] gated nets"
