# Procedures of a functional ECO on a routed level: a small gate netlist, synthesized from a
# description of the change on the level's own signals, is added to the database and joined to
# its nets. The stage script names the nets; these procedures find them and place the cells.

# Instances by name, without the escapes that the database keeps before brackets
proc instance {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    flow_fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [net_of [$inst findITerm $pin]]
  if {$net eq ""} {
    flow_fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

# The register of an RTL name, such as u_register_block.write_ready: the one flip-flop whose
# name is that, followed by synthesis's $ suffix
proc register {name} {
  set pattern "[string map {[ {\\\[} ] {\\\]}} $name]$*"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc is_buffer {inst} {
  regexp $::buffer_cells [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The signal of an input port as the logic sees it: past its input buffer and any hold buffers
# that follow it alone. A port that drives nothing gets a buffer of its own beside its pin.
proc port_signal {port buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    flow_fail "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  if {![llength [$net getITerms]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "eco_input_[string map {[ _ ] {}} $port]"]
    set output [odb::dbNet_create $block "eco_[string map {[ _ ] {}} $port]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    connect_supplies $buffer
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend ::eco_new_cells $buffer
    return $output
  }
  while {1} {
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || ![is_buffer [[lindex $inputs 0] getInst]]} {
      return $net
    }
    set next [net_of [[[lindex $inputs 0] getInst] findITerm Y]]
    if {$next eq "" || [llength [$next getBTerms]]} {
      return $net
    }
    set net $next
  }
}

# The signal that an output port shows, ahead of its output buffer
proc output_source {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $net
    }
    set net [pin_net $driver A]
  }
}

# Gate netlist of one module: its ports by bit, and its cells as master, name and pin-to-net pairs
proc read_cell_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text

  set ports {}
  set cells {}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement in {"" endmodule} || [string match "module *" $statement]} {
      continue
    }
    if {[regexp {^(input|output|wire) ?(\[(\d+):(\d+)\])? ?(.+)$} $statement -> kind - msb lsb names]} {
      if {$kind eq "wire"} {
        continue
      }
      foreach name [split $names ","] {
        set name [string trim $name]
        if {$msb eq ""} {
          dict set ports $name $kind
          continue
        }
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
          dict set ports "$name\[$bit\]" $kind
        }
      }
      continue
    }
    if {![regexp {^(\S+) (\\\S+|\S+) ?\((.*)\)$} $statement -> master name body]} {
      flow_fail "$file: cannot read '$statement'"
    }
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      if {[regexp {^\d+'} $net]} {
        flow_fail "$file: constant on $name/$pin"
      }
      dict set pins $pin [string trimleft $net \\]
    }
    lappend cells [list $master [string trimleft $name \\] $pins]
  }
  return [list $ports $cells]
}

# Adds the cells of a gate netlist. nets gives the database net of every port bit but the
# clocks, whose pins stay open for the clock leaves. registers maps the netlist's register
# names to those of the changed RTL's synthesis; other cells and their own nets take the prefix.
# Flip-flops become their scan twins. Returns the new instances.
proc add_cells {netlist prefix nets clocks registers} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [read_cell_netlist $netlist] ports cells

  dict for {port kind} $ports {
    if {$port ni $clocks && ![dict exists $nets $port]} {
      flow_fail "no net given for $port of $netlist"
    }
  }

  set added {}
  foreach cell $cells {
    lassign $cell master_name name pins
    set base [regsub {\$.*$} $name {}]
    if {[dict exists $registers $base]} {
      set name [dict get $registers $base]
    } else {
      set name $prefix$name
    }
    foreach {pattern replacement} $::scan_twins {
      if {[regexp $pattern $master_name]} {
        set master_name [regsub $pattern $master_name $replacement]
        break
      }
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      flow_fail "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      flow_fail "cannot add $name"
    }
    dict for {pin signal} $pins {
      if {$signal in $clocks} {
        continue
      }
      if {[dict exists $nets $signal]} {
        set net [dict get $nets $signal]
      } else {
        set net [$block findNet $prefix$signal]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $prefix$signal]
        }
      }
      [$inst findITerm $pin] connect $net
    }
    connect_supplies $inst
    lappend added $inst
  }
  return $added
}

# Places new cells at the mean of the pins that they join, in a few passes so that cells that
# join only new cells follow them. Pins of start cells and ports stay where they are. A cell that
# drives a start flop's data pin is put beside that flop instead, so that the flop's old path
# gains no wire.
proc place_near_pins {cells} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set fixed_x {}
  set fixed_y {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [net_of $iterm]
      if {$net eq "" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {![dict exists $new [[$other getInst] getName]]} {
          lassign [centre [$other getInst]] x y
          lappend fixed_x $x
          lappend fixed_y $y
        }
      }
    }
  }
  set start_x [expr {int([tcl::mathop::+ {*}$fixed_x] / [llength $fixed_x])}]
  set start_y [expr {int([tcl::mathop::+ {*}$fixed_y] / [llength $fixed_y])}]
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
      $inst setLocation $start_x $start_y
      $inst setPlacementStatus PLACED
    }
  }

  set free {}
  foreach inst $cells {
    set beside ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [net_of $iterm]] eq ""} {
        continue
      }
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {![dict exists $new [$load getName]] && [[$other getMTerm] getName] eq $::scan_data_pin
            && [$load findITerm $::scan_in_pin] ne "NULL"} {
          set beside $load
        }
      }
    }
    if {$beside eq ""} {
      lappend free $inst
    } else {
      $inst setLocation {*}[$beside getLocation]
    }
  }

  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $free {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [net_of $iterm]
        if {$net eq "" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lassign [centre [$other getInst]] x y
            lappend xs $x
            lappend ys $y
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [$box xMin]
          lappend ys [$box yMin]
        }
      }
      if {[llength $xs]} {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs]) - $width / 2}] \
          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      }
    }
  }
}

# Leaves of a clock's tree: nets that reach flip-flop clock pins from the clock port through
# buffers and inverters alone, so that no clock gate lies between
proc clock_leaves {port} {
  set leaves {}
  foreach iterm [lindex [reached_from [[[ord::get_db_block] findBTerm $port] getNet]] 0] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] eq $::scan_clock_pin && [[$iterm getInst] findITerm $::scan_in_pin] ne "NULL"} {
      dict set leaves [$net getName] $net
    }
  }
  return [dict values $leaves]
}

# The leaf whose driver lies nearest to a cell, among the leaves given
proc nearest_leaf {inst leaves} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# A leaf's polarity: the count of inverters between it and the clock port
proc inversions {net} {
  set count 0
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      flow_fail "[$net getName] has no driver"
    }
    if {[regexp $::inverter_cells [[$driver getMaster] getName]]} {
      incr count
    }
    set net [pin_net $driver A]
  }
  return $count
}

# Scan: a new flop goes into the chain just behind the nearest chain flop of its own clock leaf's
# domain and edge, which keeps the chain inside one domain there, so no lockup latch is needed.
proc scan_successor {flop} {
  set loads {}
  foreach iterm [[pin_net $flop $::scan_out_pin] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq $::scan_in_pin || ([$iterm getInst] ne $flop && [regexp {^scan_lockup_} [[$iterm getInst] getName]])} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# A flop whose output reaches the next chain flop's data pin, directly or through buffers and
# inverters, is a shift register stage, such as a synchronizer's first stage behind the inverter
# that its QN output needs. It is never taken, because a synchronizer's first stage must feed
# nothing but its second.
proc feeds_data_of {flop other} {
  foreach iterm [lindex [reached_from [pin_net $flop $::scan_out_pin]] 0] {
    if {[$iterm getInst] eq $other && [[$iterm getMTerm] getName] eq $::scan_data_pin} {
      return 1
    }
  }
  return 0
}

proc insert_in_chain {flop candidates} {
  lassign [centre $flop] x y
  set order {}
  foreach candidate $candidates {
    lassign [centre $candidate] cx cy
    lappend order [list [expr {abs($cx - $x) + abs($cy - $y)}] $candidate]
  }
  foreach entry [lsort -integer -index 0 $order] {
    set before [lindex $entry 1]
    set loads [scan_successor $before]
    if {[llength $loads] != 1} {
      continue
    }
    set next [[lindex $loads 0] getInst]
    if {[feeds_data_of $before $next]} {
      continue
    }
    [lindex $loads 0] disconnect
    [$flop findITerm $::scan_in_pin] connect [pin_net $before $::scan_out_pin]
    [lindex $loads 0] connect [pin_net $flop $::scan_out_pin]
    [$flop findITerm $::scan_enable_pin] connect [pin_net $before $::scan_enable_pin]
    return $before
  }
  flow_fail "no chain flop to take [$flop getName]"
}

# Start cells, as a dict of name to x, y, placement status and master: locked, or given back their
# own status with an empty one, and checked against their start
proc lock_start_cells {start_cells status} {
  dict for {name state} $start_cells {
    [[ord::get_db_block] findInst $name] setPlacementStatus [expr {$status eq "" ? [lindex $state 2] : $status}]
  }
}
proc check_start_places {start_cells} {
  set moved 0
  dict for {name state} $start_cells {
    set inst [[ord::get_db_block] findInst $name]
    if {[list {*}[$inst getLocation]] ne [lrange $state 0 1] || [[$inst getMaster] getName] ne [lindex $state 3]} {
      incr moved
    }
  }
  if {$moved} {
    flow_fail "$moved start cells moved or changed"
  }
}
