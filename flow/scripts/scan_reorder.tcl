# Scan chains reordered along the clock tree's leaves, so that neighbours share a leaf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(RESULTS_DIR)/reports
if {![info exists partition_scan_pins]} {
  set partition_scan_pins {scan_in scan_out clk}
}
lassign $partition_scan_pins partition_in partition_out partition_clock
lassign $lockup_pins latch_clock latch_in latch_out

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc span {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A chain element behind its scan input pin: flop, lockup latch or partition chain. Repair may have
# resized a latch, so latches are known by name.
proc scan_element {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {![regexp "^$::partition_in\\\[(\[0-9\]+)\\\]\$" $pin -> index]} {
      return ""
    }
    return [dict create kind partition name "[$inst getName]/$pin" in $iterm \
      out [$inst findITerm "$::partition_out\[$index\]"] clock [$inst findITerm $::partition_clock]]
  }
  if {[string match scan_lockup_* [$inst getName]] && $pin eq $::latch_in} {
    return [dict create kind lockup name "lockup [$inst getName]" inst $inst in $iterm \
      out [$inst findITerm $::latch_out] clock [$inst findITerm $::latch_clock]]
  }
  if {$pin eq $::scan_in_pin && [$master findMTerm $::scan_enable_pin] ne "NULL"} {
    return [dict create kind flop name [$inst getName] inst $inst in $iterm \
      out [$inst findITerm $::scan_out_pin] clock [$inst findITerm $::scan_clock_pin]]
  }
  return ""
}

proc trace_chain {in_port out_port} {
  set net [net_of [[ord::get_db_block] findBTerm $in_port]]
  set elements {}
  set seen {}
  while 1 {
    if {$net eq ""} {
      flow_fail "the chain from $in_port stops at an open pin after [llength $elements] elements"
    }
    lassign [reached_from $net] loads ports
    set found [lmap iterm $loads {
      set element [scan_element $iterm]
      expr {$element eq "" ? [continue] : $element}
    }]
    if {$out_port in $ports} {
      lappend found port
    }
    if {[llength $found] != 1} {
      flow_fail "the chain from $in_port reaches [llength $found] scan inputs after [llength $elements] elements"
    }
    set element [lindex $found 0]
    if {$element eq "port"} {
      return $elements
    }
    if {[dict exists $seen [dict get $element name]]} {
      flow_fail "the chain from $in_port closes a loop at [dict get $element name]"
    }
    dict set seen [dict get $element name] 1
    lappend elements $element
    set net [net_of [dict get $element out]]
  }
}

# Links between neighbours: how many have their two ends on different clock nets, and their length
proc link_figures {elements} {
  set across 0
  set length 0
  foreach before [lrange $elements 0 end-1] after [lrange $elements 1 end] {
    if {[net_of [dict get $before clock]] ne [net_of [dict get $after clock]]} {
      incr across
    }
    incr length [span [pin_centre [dict get $before out]] [pin_centre [dict get $after in]]]
  }
  list [expr {[llength $elements] - 1}] $across $length
}

proc same_chains {listed traced} {
  if {[lsort [dict keys $listed]] ne [lsort [dict keys $traced]]} {
    return 0
  }
  dict for {port names} $traced {
    if {[dict get $listed $port] ne $names} {
      return 0
    }
  }
  return 1
}

proc read_listing {path} {
  set chains {}
  if {![file exists $path]} {
    return $chains
  }
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\S+) -> \S+$} $line -> port]} {
      dict set chains $port {}
    } elseif {[regexp {^  (\S.*)$} $line -> name]} {
      dict lappend chains $port $name
    }
  }
  close $file
  return $chains
}

# Chains as the database holds them
set traced {}
set before_names {}
foreach chain $scan_chains {
  lassign $chain in_port out_port
  set elements [trace_chain $in_port $out_port]
  dict set traced $in_port $elements
  dict set before_names $in_port [lmap element $elements {dict get $element name}]
}

# The first stitch's listing is kept for the scan check of the placed netlist, which goes by the
# listing's date, so it is written anew at every run. After a rerun of this stage the listing in
# place is already reordered, and the trace picks the one that it matches.
proc file_text {path} {
  if {![file exists $path]} {
    return ""
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

set placed_listing $reports/scan_chains_placed.txt
set order_listing $reports/scan_chains.txt
if {[same_chains [read_listing $order_listing] $before_names]} {
  set placed_text [file_text $order_listing]
} elseif {[same_chains [read_listing $placed_listing] $before_names]} {
  set placed_text [file_text $placed_listing]
} else {
  flow_fail "the chains in the database match neither scan listing"
}
write_text $placed_listing $placed_text
puts "scan reorder: the traced chains match the first stitch's listing"

# Units: a flop that feeds only the data pin of its successor stays just before it, as the stitch
# kept it
proc feeds_only_data {element next} {
  if {[dict get $element kind] ne "flop" || [dict get $next kind] ne "flop"} {
    return 0
  }
  set loads [lindex [reached_from [net_of [dict get $element out]]] 0]
  set loads [lmap iterm $loads {expr {$iterm eq [dict get $next in] ? [continue] : $iterm}}]
  expr {[llength $loads] == 1 && [[lindex $loads 0] getInst] eq [dict get $next inst]
    && [[[lindex $loads 0] getMTerm] getName] eq $::scan_data_pin}
}

proc make_unit {elements} {
  dict create elements $elements leaf [net_of [dict get [lindex $elements 0] clock]] \
    in_position [pin_centre [dict get [lindex $elements 0] in]] \
    out_position [pin_centre [dict get [lindex $elements end] out]]
}

# Order within one domain group: leaf by leaf, the next leaf being the one with the unit nearest to
# the chain's end so far, and within a leaf nearest unit next. A fixed first unit opens the group
# and a fixed last unit closes it, each with the rest of its leaf beside it.
proc order_group {units position lead tail} {
  set count [llength $units]
  set low 0
  set high [expr {$count - 1}]
  set order {}
  set first_leaf ""
  set final_leaf ""
  if {$lead} {
    lappend order 0
    set position [dict get [lindex $units 0] out_position]
    set first_leaf [dict get [lindex $units 0] leaf]
    set low 1
  }
  set closing [expr {$tail && $high >= $low}]
  if {$closing} {
    set final_leaf [dict get [lindex $units $high] leaf]
    incr high -1
  }
  set by_leaf {}
  for {set i $low} {$i <= $high} {incr i} {
    dict lappend by_leaf [dict get [lindex $units $i] leaf] $i
  }

  while {[dict size $by_leaf]} {
    if {$first_leaf ne "" && [dict exists $by_leaf $first_leaf]} {
      set leaf $first_leaf
    } else {
      set leaf ""
      set nearest 1e18
      dict for {candidate members} $by_leaf {
        if {$candidate eq $final_leaf && [dict size $by_leaf] > 1} {
          continue
        }
        foreach i $members {
          set distance [span $position [dict get [lindex $units $i] in_position]]
          if {$distance < $nearest} {
            set nearest $distance
            set leaf $candidate
          }
        }
      }
    }
    set first_leaf ""
    set members [dict get $by_leaf $leaf]
    dict unset by_leaf $leaf

    while {[llength $members]} {
      set best 0
      set nearest 1e18
      foreach i $members {
        set distance [span $position [dict get [lindex $units $i] in_position]]
        if {$distance < $nearest} {
          set nearest $distance
          set best $i
        }
      }
      lappend order $best
      set position [dict get [lindex $units $best] out_position]
      set members [lsearch -all -inline -not -exact $members $best]
    }
  }
  if {$closing} {
    lappend order [expr {$count - 1}]
  }
  lmap i $order {lindex $units $i}
}

# Buffers and inverters that drove only scan inputs are left without loads by the rewiring
proc remove_dead_repeaters {net} {
  while {$net ne "" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [net_of $iterm]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::scan_reorder_removed
    set net $input
  }
}

set scan_reorder_removed 0
set totals {0 0 0 0 0}
set runs 0
set order_text ""
foreach chain $scan_chains {
  lassign $chain in_port out_port
  set elements [dict get $traced $in_port]
  lassign [link_figures $elements] links across_before length_before

  # Domain groups, split at the lockup latches, and the units of each
  set groups [list {}]
  set latches {}
  set previous ""
  foreach element $elements {
    if {[dict get $element kind] eq "lockup"} {
      lappend latches $element
      lappend groups {}
      set previous ""
      continue
    }
    if {$previous ne "" && [feeds_only_data $previous $element]} {
      set group [lindex $groups end]
      set unit [lindex $group end]
      lset groups end end [make_unit [concat [dict get $unit elements] [list $element]]]
      incr runs
    } else {
      lset groups end end+1 [make_unit [list $element]]
    }
    set previous $element
  }

  # A partition chain tied to the scan port stays first, and the chain's last unit stays last
  set bterm [$block findBTerm $in_port]
  set box [$bterm getBBox]
  set position [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set lead [expr {[dict get [lindex $elements 0] kind] eq "partition"}]
  set reordered {}
  set last_group [expr {[llength $groups] - 1}]
  for {set g 0} {$g <= $last_group} {incr g} {
    set units [order_group [lindex $groups $g] $position [expr {$g == 0 && $lead}] [expr {$g == $last_group}]]
    foreach unit $units {
      lappend reordered {*}[dict get $unit elements]
    }
    set position [dict get [lindex $units end] out_position]

    # The lockup latch moves to the group's new last element and takes its leaf. Behind a
    # partition chain it keeps its own leaf: the partition's clock pin is served ahead of the
    # top's registers by the partition's own insertion delay.
    if {$g < $last_group} {
      set latch [lindex $latches $g]
      set before [lindex $reordered end]
      if {[dict get $before kind] ne "partition"} {
        set clock [net_of [dict get $before clock]]
        set latch_pin [dict get $latch clock]
        if {[net_of $latch_pin] ne $clock} {
          $latch_pin disconnect
          $latch_pin connect $clock
        }
        lassign $position x y
        [dict get $latch inst] setLocation $x $y
        [dict get $latch inst] setPlacementStatus PLACED
      }
      lappend reordered $latch
    }
  }
  if {[lsort [lmap element $reordered {dict get $element name}]] ne [lsort [dict get $before_names $in_port]]
      || [dict get [lindex $reordered end] name] ne [dict get [lindex $elements end] name]} {
    flow_fail "the reorder of $in_port lost its members or its last element"
  }

  # Rewiring: each scan input whose predecessor changed moves to the new predecessor's output. The
  # first element takes the net that the port drives, whatever buffers lie on it.
  set old_previous {}
  set feed ""
  foreach element $elements {
    dict set old_previous [dict get $element name] $feed
    set feed [dict get $element name]
  }
  set port_net [net_of [dict get [lindex $elements 0] in]]
  set outputs {}
  foreach element $elements {
    dict set outputs [dict get $element name] [net_of [dict get $element out]]
  }
  set released {}
  set feed ""
  foreach element $reordered {
    set name [dict get $element name]
    if {[dict get $old_previous $name] ne $feed} {
      set pin [dict get $element in]
      lappend released [net_of $pin]
      $pin disconnect
      $pin connect [expr {$feed eq "" ? $port_net : [dict get $outputs $feed]}]
    }
    set feed $name
  }
  foreach net [lsort -unique $released] {
    remove_dead_repeaters $net
  }

  lassign [link_figures $reordered] links across_after length_after
  append order_text "chain $in_port -> $out_port\n"
  foreach element $reordered {
    append order_text "  [dict get $element name]\n"
  }
  puts [format "scan reorder: chain %s -> %s, %d links, %d to %d across leaves, %.1f to %.1f um" \
    $in_port $out_port $links $across_before $across_after \
    [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
  set totals [lmap total $totals figure [list $links $across_before $across_after $length_before $length_after] {
    expr {$total + $figure}
  }]
}

# The listing keeps its date when its content stays, so that the scan check still pairs it with
# the routed netlist
if {[file_text $order_listing] ne $order_text} {
  write_text $order_listing $order_text
}

lassign $totals links across_before across_after length_before length_after
puts [format "scan reorder: %d links in %d chains, %d flops kept after their data source" \
  $links [llength $scan_chains] $runs]
puts [format "scan reorder: links across leaves %d before, %d after" $across_before $across_after]
puts [format "scan reorder: link length %.1f um before, %.1f um after" \
  [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
puts "scan reorder: $scan_reorder_removed buffers removed that drove only scan inputs"
