# Scan chains, stitched by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists scan_band_width]} {
  set scan_band_width 5.0
}
if {![info exists partition_scan_pins]} {
  set partition_scan_pins {scan_in scan_out clk}
}
if {![info exists partition_chain_flops]} {
  set partition_chain_flops 0
}

proc clock_domain {pin_name edge} {
  set names [lsort [lmap clock [get_property [get_pins $pin_name] clocks] {get_name $clock}]]
  if {![llength $names]} {
    flow_fail "$pin_name has no clock"
  }
  return "[join $names +]/$edge"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan cells
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm $scan_in_pin] eq "NULL" || [$master findMTerm $scan_enable_pin] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set edge [expr {[regexp $falling_scan_flops [$master getName]] ? "fall" : "rise"}]
  dict set cells $name [dict create inst $inst position [centre $inst] \
    domain [clock_domain $name/$scan_clock_pin $edge] \
    si [$inst findITerm $scan_in_pin] so [$inst findITerm $scan_out_pin] \
    clock [net_of [$inst findITerm $scan_clock_pin]]]
}

# A flop that feeds only the data pin of the next, directly or through one buffer or inverter, stays
# just before it in the chain, so that a synchronizer's first stage feeds nothing but its second
proc only_data_load {net} {
  if {$net eq "" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  if {[[$load getMTerm] getName] eq $::scan_data_pin} {
    return [$inst getName]
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $outputs] == 1 && [llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
    set next [only_data_load [net_of [lindex $outputs 0]]]
    if {$next ne "" && [[[[ord::get_db_block] findInst $next] getMaster] findMTerm $::scan_in_pin] ne "NULL"} {
      return $next
    }
  }
  return ""
}

set next_of {}
set has_previous {}
dict for {name cell} $cells {
  set next [only_data_load [net_of [dict get $cell so]]]
  if {$next ne "" && $next ne $name && [dict exists $cells $next]
      && [dict get $cells $next domain] eq [dict get $cell domain] && ![dict exists $has_previous $next]} {
    dict set next_of $name $next
    dict set has_previous $next 1
  }
}

# Units: runs of such flops, and the chains of hardened partitions
set units {}
set taken {}
dict for {name cell} $cells {
  if {[dict exists $has_previous $name] || [dict exists $taken $name]} {
    continue
  }
  set run [list $name]
  dict set taken $name 1
  while {[dict exists $next_of [lindex $run end]] && ![dict exists $taken [dict get $next_of [lindex $run end]]]} {
    set name [dict get $next_of [lindex $run end]]
    lappend run $name
    dict set taken $name 1
  }
  set first [dict get $cells [lindex $run 0]]
  set last [dict get $cells [lindex $run end]]
  lappend units [dict create position [dict get $first position] domain [dict get $first domain] \
    weight [llength $run] cells $run si [dict get $first si] so [dict get $last so] clock [dict get $last clock]]
}
# Flops that close a ring of such links have no head: start the ring anywhere
dict for {name cell} $cells {
  if {![dict exists $taken $name]} {
    lappend units [dict create position [dict get $cell position] domain [dict get $cell domain] \
      weight 1 cells [list $name] si [dict get $cell si] so [dict get $cell so] clock [dict get $cell clock]]
  }
}

proc port_behind_buffers {net} {
  while {$net ne ""} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp $::buffer_cells [[$driver getMaster] getName]]} {
      return ""
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [net_of $iterm]
      }
    }
  }
  return ""
}

lassign $partition_scan_pins partition_in partition_out partition_clock
set partitions 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp "^$partition_in\\\[(\[0-9\]+)\\\]\$" $pin -> index]} {
      continue
    }
    set out [$inst findITerm "$partition_out\[$index\]"]
    set unit [dict create position [centre $inst] \
      domain [clock_domain [$inst getName]/$partition_clock rise] weight $partition_chain_flops \
      cells [list "[$inst getName]/$pin"] si $iterm so $out clock [net_of [$inst findITerm $partition_clock]] partition 1]

    # A partition chain whose input the RTL ties to a scan port leads that port's chain. Placement
    # may already have put buffers between them.
    set port [port_behind_buffers [net_of $iterm]]
    if {$port ne ""} {
      dict set unit port $port
    }
    lappend units $unit
    incr partitions
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Path: vertical bands from west to east, up one band and down the next
set band [expr {round($scan_band_width * $dbu)}]
proc path_order {units} {
  set keyed {}
  foreach unit $units {
    lassign [dict get $unit position] x y
    set column [expr {$x / $::band}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}
set own_units [lmap unit $units {expr {[dict exists $unit partition] ? [continue] : $unit}}]
set partition_units [path_order [lmap unit $units {expr {[dict exists $unit partition] ? $unit : [continue]}}]]
if {$partitions} {
  set path [path_order $own_units]
} else {
  set path [path_order $units]
}

# Cuts: one piece per chain with equal numbers of flops
set count [llength $scan_chains]
if {$partitions != 0 && $partitions != $count} {
  flow_fail "$partitions partition chains for $count chains"
}
set total 0
set cumulative {}
foreach unit $path {
  lappend cumulative $total
  incr total [dict get $unit weight]
}
set cuts [list 0]
for {set k 1} {$k < $count} {incr k} {
  set low [expr {[lindex $cuts end] + 1}]
  set high [expr {[llength $path] - ($count - $k)}]
  set goal [expr {double($total) * $k / $count}]
  set best $low
  for {set i $low} {$i <= $high} {incr i} {
    if {abs([lindex $cumulative $i] - $goal) < abs([lindex $cumulative $best] - $goal)} {
      set best $i
    }
  }
  lappend cuts $best
}
lappend cuts [llength $path]
set pieces {}
for {set k 0} {$k < $count} {incr k} {
  lappend pieces [lrange $path [lindex $cuts $k] [expr {[lindex $cuts [expr {$k + 1}]] - 1}]]
}

# Partition chains in path order, one to each piece, at the end of the piece nearer to the partition.
# The cuts count the own flops alone, so every chain gets one partition chain and an equal share.
for {set k 0} {$k < $partitions} {incr k} {
  set unit [lindex $partition_units $k]
  set piece [lindex $pieces $k]
  set centre [dict get $unit position]
  if {![llength $piece]} {
    set piece [list $unit]
  } elseif {[distance $centre [dict get [lindex $piece 0] position]] < [distance $centre [dict get [lindex $piece end] position]]} {
    set piece [linsert $piece 0 $unit]
  } else {
    lappend piece $unit
  }
  lset pieces $k $piece
}

proc port_position {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "no scan port $name"
  }
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [net_of $iterm]
  if {$net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A scan output port takes the chain's last net; whatever drove it before goes if nothing else reads it
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  set dead [list $old]
  while {[llength $dead]} {
    set old [lindex $dead 0]
    set dead [lrange $dead 1 end]
    if {$old eq "NULL" || [llength [$old getBTerms]]} {
      continue
    }
    set readers [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $readers]} {
      continue
    }
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [net_of $pin] ne ""} {
          lappend dead [net_of $pin]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
  }
}

# Pieces ordered west to east go to the chains whose inputs lie west to east, unless the
# partition chain of each piece names its chain's input
set chains [lsort -integer -index 2 [lmap chain $scan_chains {
  list {*}$chain [lindex [port_position [lindex $chain 0]] 0]
}]]
set tied [lmap unit $partition_units {expr {[dict exists $unit port] ? [dict get $unit port] : [continue]}}]
if {$partitions && [llength $tied] == $partitions} {
  set chains [lmap port $tied {
    set index [lsearch -exact -index 0 $scan_chains $port]
    if {$index < 0} {
      flow_fail "a partition chain starts at $port, which begins no chain"
    }
    lindex $scan_chains $index
  }]
} elseif {[llength $tied]} {
  flow_fail "[llength $tied] of $partitions partition chains are tied to scan ports"
}

file mkdir $::env(RESULTS_DIR)/reports
set listing [open $::env(RESULTS_DIR)/reports/scan_chains.txt w]
set lockup [[ord::get_db] findMaster $lockup_master]
set latches 0
for {set k 0} {$k < $count} {incr k} {
  lassign [lindex $chains $k] in_port out_port
  set piece [lindex $pieces $k]

  # A tied partition chain comes first, and the rest of the piece follows from its end nearer to it
  set lead ""
  foreach unit $piece {
    if {[dict exists $unit port] && [dict get $unit port] eq $in_port} {
      set lead $unit
    }
  }
  if {$lead ne ""} {
    set piece [lmap unit $piece {expr {$unit eq $lead ? [continue] : $unit}}]
    set start [dict get $lead position]
  } else {
    set start [port_position $in_port]
  }
  if {[llength $piece] && [distance [dict get [lindex $piece end] position] $start] < [distance [dict get [lindex $piece 0] position] $start]} {
    set piece [lreverse $piece]
  }

  # Domains in the order that the path meets them, with a lockup latch on the launching clock
  # wherever the chain passes to the next
  set domains {}
  foreach unit $piece {
    dict lappend domains [dict get $unit domain] $unit
  }

  # The domain with the most flops closes the chain, since the scan output is timed on the main
  # clock and a chain that ended on a synchronizer's source would be taken for a crossing
  if {[dict size $domains] > 1} {
    set largest ""
    set most -1
    dict for {domain members} $domains {
      set weight [tcl::mathop::+ {*}[lmap unit $members {dict get $unit weight}]]
      if {$weight > $most} {
        set largest $domain
        set most $weight
      }
    }
    set last [dict get $domains $largest]
    dict unset domains $largest
    dict set domains $largest $last
  }

  set net [port_net $in_port]
  set length 0
  set chain_latches 0
  set previous ""
  puts $listing "chain $in_port -> $out_port"
  if {$lead ne ""} {
    set net [output_net [dict get $lead so] "scan_link_[incr ::scan_links]"]
    puts $listing "  [lindex [dict get $lead cells] 0]"
    incr length [dict get $lead weight]
    set previous $lead
  }
  dict for {domain members} $domains {
    if {$previous ne "" && [dict get $previous domain] ne $domain} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${k}_$latches"]
      lassign [dict get $previous position] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      lassign $lockup_pins latch_clock latch_in latch_out
      [$latch findITerm $latch_clock] connect [dict get $previous clock]
      connect_supplies $latch
      [$latch findITerm $latch_in] connect $net
      set net [output_net [$latch findITerm $latch_out] "scan_lockup_${k}_${latches}_q"]
      puts $listing "  lockup [$latch getName]"
      incr latches
      incr chain_latches
    }
    foreach unit $members {
      [dict get $unit si] connect $net
      if {![dict exists $unit partition]} {
        set cells_in_run [dict get $unit cells]
        for {set i 1} {$i < [llength $cells_in_run]} {incr i} {
          set before [dict get $cells [lindex $cells_in_run [expr {$i - 1}]] so]
          set after [dict get $cells [lindex $cells_in_run $i] si]
          $after connect [output_net $before "scan_link_[incr ::scan_links]"]
        }
      }
      set net [output_net [dict get $unit so] "scan_link_[incr ::scan_links]"]
      foreach cell [dict get $unit cells] {
        puts $listing "  $cell"
      }
      incr length [dict get $unit weight]
      set previous $unit
    }
  }
  drive_port $out_port $net
  puts "scan: chain $in_port -> $out_port, $length flops, $chain_latches lockups"
}
close $listing
puts "scan: [dict size $cells] scan cells and $partitions partition chains in $count chains, $latches lockup latches"
