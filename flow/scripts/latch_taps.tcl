# Lockup latches moved onto the tree net whose falling edge meets the registers

# Runs after scan_reorder.tcl, whose block, dbu, latch_clock and remove_dead_repeaters it uses
set reach [expr {$cts_cluster_diameter * $dbu}]
estimate_parasitics -placement

proc fall_latency {pin_name clock} {
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  expr {[get_property [get_pins $pin_name] arrival_max_fall] - $half}
}

# Tree nets by clock, with their drivers' output pins
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [buffer_driver $net]
  if {$driver eq "" || [buffer_depth $net] < 1} {
    continue
  }
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set output "[$driver getName]/[[$iterm getMTerm] getName]"
    }
  }
  set clocks [get_property [get_pins $output] clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  dict lappend tree_nets [get_full_name [lindex $clocks 0]] [list $net $driver $output]
}

# A lockup latch opens on the falling edge, which the tree's buffers pass a few ps a stage later
# than the rising one at the slow corner, so a latch on a leaf beside the registers opened about
# 60 ps after their mean (run 061). Each latch goes to the net within a cluster's span whose fall
# comes nearest that mean, where that gains more than 2 ps.
set latches [lmap inst [$block getInsts] {
  expr {[string match scan_lockup_* [$inst getName]] ? $inst : [continue]}
}]
set moved 0
set emptied {}
foreach inst $latches {
  set name [$inst getName]
  set pin [$inst findITerm $latch_clock]
  set clocks [get_property [get_pins $name/$latch_clock] clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  if {![dict exists $tree_nets $clock]} {
    continue
  }
  set target [mean_clock_arrival $clock slow]
  set now [fall_latency $name/$latch_clock $clock]
  lassign [$inst getLocation] x y
  set best ""
  set best_error [expr {abs($now - $target)}]
  foreach candidate [dict get $tree_nets $clock] {
    lassign $candidate net driver output
    lassign [$driver getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $reach} {
      continue
    }
    set error [expr {abs([fall_latency $output $clock] - $target)}]
    if {$error < $best_error - 2.0} {
      set best $candidate
      set best_error $error
    }
  }
  if {$best eq ""} {
    puts [format "clock: %s opens %.1f ps from %s's mean, left on its net" $name [expr {$now - $target}] $clock]
    continue
  }
  set old [$pin getNet]
  $pin disconnect
  $pin connect [lindex $best 0]
  incr moved
  lappend emptied $old
  estimate_parasitics -placement
  puts [format "clock: %s on %s, opens %.1f ps from %s's mean (%.1f before)" $name \
    [[lindex $best 0] getName] [expr {[fall_latency $name/$latch_clock $clock] - $target}] $clock \
    [expr {$now - $target}]]
}

# A leaf that drove a latch alone goes with its net
set before $scan_reorder_removed
foreach net $emptied {
  remove_dead_repeaters $net
}
puts "clock: $moved lockup latches moved to other tree nets, [expr {$scan_reorder_removed - $before}] leaf buffers removed"
