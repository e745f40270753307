# Checks that stop a stage, and the procedures that every stage uses

proc flow_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

proc flow_fail {message} {
  puts "FLOW-FAIL $message"
  error $message
}

proc save_stage {{netlist 0}} {
  if {$netlist} {
    write_verilog -remove_cells [list $::tap_master] $::env(FLOW_OUTPUT).v
  }
  write_def $::env(FLOW_OUTPUT).def
  write_db $::env(FLOW_OUTPUT).odb
}

# Constraints: every name that a query in the SDC gives must match something
set ::name_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set ::unmatched_names {}
set ::rechecking_names 0

proc note_unmatched_names {call code result op} {
  if {$::rechecking_names || $code != 0} {
    return
  }
  set command [lindex $call 0]
  set options {}
  set patterns {}
  set words [lrange $call 1 end]
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -glob -- $word {
      -quiet - -of_objects* {
        return
      }
      -filter - -hsc {
        lappend options $word [lindex $words [incr i]]
      }
      -* {
        lappend options $word
      }
      default {
        lappend patterns {*}$word
      }
    }
  }

  # Each pattern alone, since a list matches if any of it does
  set ::rechecking_names 1
  foreach pattern $patterns {
    if {![llength [$command -quiet {*}$options $pattern]]} {
      lappend ::unmatched_names "$command $pattern"
    }
  }
  set ::rechecking_names 0
}

proc read_constraints {file {stage_exceptions {}}} {
  set ::unmatched_names {}
  foreach command $::name_queries {
    foreach name [list ::$command ::sta::$command] {
      if {[llength [info commands $name]]} {
        trace add execution $name leave note_unmatched_names
      }
    }
  }
  read_sdc $file
  if {[info exists ::layout_exceptions]} {
    uplevel #0 $::layout_exceptions
  }
  uplevel #0 $stage_exceptions
  foreach command $::name_queries {
    foreach name [list ::$command ::sta::$command] {
      if {[llength [info commands $name]]} {
        trace remove execution $name leave note_unmatched_names
      }
    }
  }
  if {[llength $::unmatched_names]} {
    foreach query [lsort -unique $::unmatched_names] {
      puts "  matches nothing: $query"
    }
    flow_fail "$file or the layout flow's own constraints name objects that do not exist"
  }
  flow_hook constraints
}

# Every endpoint has a clock and a required time
proc check_constrained {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock
  }
  set lines [lsearch -all -inline -not -regexp [split $report \n] {^\[WARNING STA-379[0-9]\]}]

  # An input port that drives nothing has no path to constrain, though the timer lists it once
  # the port budgets refer to the tree
  set block [ord::get_db_block]
  set kept {}
  foreach line $lines {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
          && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
        continue
      }
    }
    lappend kept $line
  }
  if {![llength [lsearch -all -regexp $kept {^\s+\S+$}]]} {
    set kept [lsearch -all -inline -not -regexp $kept {^Warning: There (is|are) \d+ unconstrained endpoints?\.$}]
  }
  set report [join $kept \n]
  if {[string trim $report] ne ""} {
    puts $report
    flow_fail "unconstrained endpoints or unclocked registers"
  }
}

# Macros lie fixed inside the core, on the manufacturing grid, and apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set placed {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other box} $placed {
      lassign $box ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend placed $name $corners
  }
  if {[llength $faults]} {
    foreach fault $faults {
      puts "  $fault"
    }
    flow_fail "illegal macro placement"
  }
  puts "macros: [expr {[llength $placed] / 2}] placed legally"
}

# Every site of a row lies within the kit's tap distance of a tap on both of its wells; rows that
# tapcell leaves short of that (short rows beside macros, say) get taps of their own. A row shares
# its lower well with the row below it and its upper well with the row above.
proc tap_positions {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return $taps
}

proc nearest_tap {taps rows x} {
  set nearest 1e12
  foreach y $rows {
    if {[dict exists $taps $y]} {
      foreach tx [dict get $taps $y] {
        set nearest [expr {min($nearest, abs($tx - $x))}]
      }
    }
  }
  return $nearest
}

proc add_missing_taps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($::tap_limit * $dbu)}]
  set step [expr {$dbu / 4}]
  set master [[ord::get_db] findMaster $::tap_master]
  set added 0
  foreach check {repair verify} {
    set gaps 0
    set taps [tap_positions]
    foreach row [$block getRows] {
      set box [$row getBBox]
      set y0 [$box yMin]
      set height [expr {[$box yMax] - $y0}]
      set lower [list $y0 [expr {$y0 - $height}]]
      set upper [list $y0 [expr {$y0 + $height}]]
      set site [[$row getSite] getWidth]
      for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
        if {[nearest_tap $taps $lower $x] <= $limit && [nearest_tap $taps $upper $x] <= $limit} {
          continue
        }
        incr gaps
        if {$check eq "verify"} {
          continue
        }
        set tap_x [expr {min($x + $limit / 2, [$box xMax] - [$master getWidth])}]
        set tap_x [expr {[$box xMin] + (($tap_x - [$box xMin]) / $site) * $site}]
        set inst [odb::dbInst_create $block $master "TAP_ROW_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $tap_x $y0
        $inst setPlacementStatus LOCKED
        dict lappend taps $y0 [expr {$tap_x + [$master getWidth] / 2}]
        incr added
      }
    }
  }
  if {$gaps} {
    flow_fail "$gaps places in the rows beyond $::tap_limit um of a tap"
  }
  puts "taps: $added added where rows had none within $::tap_limit um"
}

# Every supply net is one connected grid, and every shape of every macro supply pin reaches it
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend faults "[$net getName]: $message"
    }
  }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set pin "[$inst getName]/[$mterm getName]"
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        lappend faults "$pin is on no net"
        continue
      }
      set unreached [unreached_shapes $iterm $net]
      if {$unreached} {
        lappend faults "$pin has $unreached shapes without a via from the grid"
      }
    }
  }
  if {[llength $faults]} {
    foreach fault $faults {
      puts "  $fault"
    }
    flow_fail "unconnected supply"
  }
  puts "supplies: every grid connected, every macro supply pin reached"
}

# Shapes of a supply pin that no via of the net's grid lands on
proc unreached_shapes {iterm net} {
  set vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$wire getBlockVia]
      }
      lappend vias [list [[$via getBottomLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  set unreached 0
  set open_shapes {}
  set reached_shapes {}
  set top 0
  foreach shape [$iterm getGeometries] {
    set top [expr {max($top, [[lindex $shape 0] getRoutingLevel])}]
  }
  foreach shape [$iterm getGeometries] {
    lassign $shape layer rect
    if {[$layer getRoutingLevel] < $top} continue
    set reached 0
    foreach via $vias {
      lassign $via bottom x0 y0 x1 y1
      if {$bottom eq [$layer getName] && $x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend open_shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    } else {
      lappend reached_shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach open $open_shapes {
    lassign $open name x0 y0 x1 y1
    set joined 0
    foreach shape $reached_shapes {
      lassign $shape other u0 v0 u1 v1
      if {$other eq $name && $u0 <= $x0 && $v0 <= $y0 && $u1 >= $x1 && $v1 >= $y1} {
        set joined 1
      }
    }
    if {!$joined} {
      incr unreached
    }
  }
  return $unreached
}

# The scan enable port reaches every scan enable pin through buffers and inverter pairs alone
proc check_scan_enable {port} {
  set block [ord::get_db_block]
  set reached {}
  set repeaters 0
  set widest 0
  set depth 0
  set level [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $level]} {
    set next {}
    foreach entry $level {
      lassign $entry net inverted
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::buffer_cells $master] || [regexp $::inverter_cells $master]} {
          incr repeaters
          set flip [expr {$inverted ^ [regexp $::inverter_cells $master]}]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] $flip]
            }
          }
        } else {
          dict set reached "[$inst getName]/[[$iterm getMTerm] getName]" $inverted
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set level $next
    incr depth
  }

  set faults {}
  foreach inst [$block getInsts] {
    set name "[$inst getName]/$::scan_enable_pin"
    if {[$inst findITerm $::scan_enable_pin] eq "NULL"} {
      continue
    }
    if {![dict exists $reached $name]} {
      lappend faults "$name is not driven from $port"
    } elseif {[dict get $reached $name]} {
      lappend faults "$name gets $port inverted"
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    flow_fail "[llength $faults] scan enable pins outside the tree of $port"
  }
  puts "scan enable: [dict size $reached] pins, $repeaters buffers and inverters in $depth levels, largest fanout $widest"
}

# A cell made by a script misses the grid's global connections, so its supply pins join the nets
# of the same name
proc connect_supplies {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[ord::get_db_block] findNet [$mterm getName]]
    if {$net eq "NULL"} {
      flow_fail "no supply net [$mterm getName] for [$inst getName]"
    }
    $iterm connect $net
    $iterm setSpecial
  }
}

# The kit's delay cells, which the dont-use list bars with the other weak cells, serve hold repair
# in the stages that the level's settings name
proc free_hold_cells {stage} {
  if {[info exists ::hold_cell_stages] && $stage in $::hold_cell_stages} {
    unset_dont_use [get_lib_cells $::hold_cells]
    puts "hold cells: [llength [get_lib_cells $::hold_cells]] delay cells free for repair"
  }
}

# The net on an instance pin, or an empty string
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[regexp $::buffer_cells $master] || [regexp $::inverter_cells $master]}
}

# Input pins and ports behind a net, through buffers and inverters
proc reached_from {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  set seen [dict create $net 1]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        lappend loads $iterm
        continue
      }
      foreach output [$inst getITerms] {
        set next [expr {[$output isOutputSignal] ? [net_of $output] : ""}]
        if {$next ne "" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend pending $next
        }
      }
    }
  }
  list $loads $ports
}
