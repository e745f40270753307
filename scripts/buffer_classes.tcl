# Hold and repair buffers of a routed level, traced to the paths they serve, and hold timed at the
# fast corner before and after repair

set design $::env(DESIGN)
set session $::env(SESSION)
set out $::env(CLASSES_DIR)
set hold_pattern {^hold[0-9]+$}
set repair_pattern {^(rebuffer|load_slew|split|wire)[0-9]*}
set partitions $::env(PARTITIONS)
set srams $::env(SRAMS)
file mkdir $out

proc fail {message} {
  puts "buffer classes: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing input $path"
  }
}

foreach path [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(LIB_FILES) \
    $::env(CLASSES_DB) $::env(SDC_FILE)] {
  need_file $path
}

# Settings of the level. The top's settings read the bank's chain report by a path relative to
# the checkout, so they are read in a scratch folder whose build link points at the layouts.
set here [pwd]
set settings_dir $out/settings_$design
file mkdir $settings_dir
file delete $settings_dir/build
file link -symbolic $settings_dir/build [file normalize $::env(CLASSES_FROM)]
cd $settings_dir
source $here/flow/$design/settings.tcl
cd $here
source flow/scripts/platform.tcl

# Libraries and design, fast corner alone
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLASSES_DB)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Constraints as the layout flow reads them after the clock tree
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists layout_exceptions]} {
  uplevel #0 $layout_exceptions
}
set_propagated_clock [all_clocks]

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_port_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc signal_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  list $input $output
}

# Cell of a pin by name, or port
proc pin_master {name} {
  set parts [split $name /]
  if {[llength $parts] == 1} {
    return port
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return none
  }
  get_property [get_property $pin instance] ref_name
}

proc timing_object {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

# Slack, startpoint and both cells of the worst hold path into each pin
proc hold_paths {pins} {
  set found {}
  foreach name $pins {
    set pin [timing_object $name]
    if {![llength $pin]} {
      dict set found $name [list NA NA missing NA]
      continue
    }
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      dict set found $name [list NA none [pin_master $name] none]
      continue
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    dict set found $name [list [format %.3f [get_property $end slack]] $start [pin_master $name] \
      [pin_master $start]]
  }
  return $found
}

proc write_slacks {path pins} {
  set handle [open $path w]
  puts $handle "endpoint\tslack_ps\tstartpoint\tend_cell\tstart_cell"
  dict for {name found} [hold_paths $pins] {
    puts $handle "$name\t[join $found \t]"
  }
  close $handle
}

proc read_endpoints {path} {
  need_file $path
  set handle [open $path]
  gets $handle header
  set pins {}
  while {[gets $handle line] >= 0} {
    lappend pins [lindex [split $line \t] 0]
  }
  close $handle
  if {![llength $pins]} {
    fail "$path lists no endpoint"
  }
  return $pins
}

# Flow estimates on the database of a stage, for the hold endpoints of the final layout
if {$session ne "final"} {
  set endpoints [read_endpoints $out/${design}_endpoints.tsv]
  switch $session {
    placement {
      estimate_parasitics -placement
    }
    global_route {
      set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $min_routing_layer-$max_routing_layer
      set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
      global_route
      estimate_parasitics -global_routing
    }
    extraction {
      extract_parasitics -ext_model_file $::env(RCX_RULES)
    }
    default {
      fail "unknown session $session"
    }
  }
  write_slacks $out/${design}_slack_$session.tsv $endpoints
  puts "buffer classes: $design $session, [llength $endpoints] endpoints"
  exit 0
}

# Hold buffers and their chains
set hold_buffers {}
set repair_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $hold_pattern $name]} {
    dict set hold_buffers $name $inst
  } elseif {[regexp $repair_pattern $name]} {
    lappend repair_buffers $inst
  }
}
if {![dict size $hold_buffers]} {
  fail "no instance named like $hold_pattern"
}

proc is_hold {inst} {
  dict exists $::hold_buffers [$inst getName]
}

# Driver at the head of a buffer's chain of hold buffers, and the chain's length above it
proc chain_driver {inst} {
  set depth 0
  while 1 {
    set net [[lindex [signal_pins $inst] 0] getNet]
    set driver [net_driver $net]
    if {$driver ne "" && [is_hold [$driver getInst]]} {
      set inst [$driver getInst]
      incr depth
      continue
    }
    if {$driver ne ""} {
      return [list [iterm_name $driver] $depth]
    }
    set port [net_port_driver $net]
    return [list [expr {$port eq "" ? "none" : $port}] $depth]
  }
}

# Load pins below a buffer's chain of hold buffers
proc chain_loads {inst} {
  set loads {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set net [[lindex [signal_pins $current] 1] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend loads [iterm_name $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [$bterm getName]
      }
    }
  }
  return $loads
}

set chains {}
dict for {name inst} $hold_buffers {
  lassign [chain_driver $inst] driver depth
  dict set chains $name [list [[$inst getMaster] getName] $driver $depth [chain_loads $inst]]
}

# Timing endpoints behind the loads. A load on a gate leads to the endpoint of the worst hold
# path through it, found before the buffers are removed.
proc is_endpoint {name} {
  set parts [split $name /]
  if {[llength $parts] == 1} {
    return 1
  }
  set inst [[ord::get_db_block] findInst [join [lrange $parts 0 end-1] /]]
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock]}
}

estimate_parasitics -placement
set through {}
set endpoints {}
dict for {name chain} $chains {
  set ends {}
  foreach load [lindex $chain 3] {
    if {[is_endpoint $load]} {
      lappend ends $load
      continue
    }
    if {![dict exists $through $load]} {
      set found [find_timing_paths -path_delay min -through [get_pins $load] -group_path_count 1 \
        -endpoint_path_count 1]
      dict set through $load [expr {[llength $found] ? [get_full_name [get_property [lindex $found 0] endpoint]] : ""}]
    }
    if {[dict get $through $load] ne ""} {
      lappend ends [dict get $through $load]
    }
  }
  set ends [lsort -unique $ends]
  dict set chains $name [linsert $chain end $ends]
  lappend endpoints {*}$ends
}
set endpoints [lsort -unique $endpoints]
puts "buffer classes: [dict size $hold_buffers] hold buffers, [llength $endpoints] endpoints,\
  [dict size $through] loads on gates"

# Slack with the hold buffers in place, placement estimate
write_slacks $out/${design}_slack_final_placement.tsv $endpoints

set handle [open $out/${design}_hold_buffers.tsv w]
puts $handle "buffer\tmaster\tdriver\tdepth\tloads\tendpoints"
dict for {name chain} $chains {
  lassign $chain master driver depth loads ends
  puts $handle [join [list $name $master $driver $depth [join $loads " "] [join $ends " "]] \t]
}
close $handle

# Repair buffers: the register or port that drives the signal and the pins it reaches. The trace
# runs through buffers and inverters in both directions.
proc is_repeater {inst} {
  regexp "$::buffer_cells|$::inverter_cells" [[$inst getMaster] getName]
}

proc signal_source {inst} {
  set seen 0
  while {[incr seen] < 200} {
    set net [[lindex [signal_pins $inst] 0] getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
      set port [net_port_driver $net]
      return [expr {$port eq "" ? "none" : $port}]
    }
    if {![is_repeater [$driver getInst]]} {
      return [iterm_name $driver]
    }
    set inst [$driver getInst]
  }
  return loop
}

proc signal_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  set seen 0
  while {[llength $queue] && [incr seen] < 2000} {
    set queue [lassign $queue current]
    set net [[lindex [signal_pins $current] 1] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repeater [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend sinks [iterm_name $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [$bterm getName]
      }
    }
  }
  return $sinks
}

# The worst setup path through each repair buffer names the registers or ports at its ends
proc setup_ends {pin} {
  set ends [find_timing_paths -path_delay max -through [get_pins $pin] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return [list none none]
  }
  set end [lindex $ends 0]
  list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set handle [open $out/${design}_repair_buffers.tsv w]
puts $handle "buffer\tmaster\tinput_net\toutput_net\tsource\tpath_start\tpath_end\tsinks"
foreach inst $repair_buffers {
  lassign [signal_pins $inst] input output
  set sinks [lsort -unique [signal_sinks $inst]]
  lassign [setup_ends [iterm_name $input]] path_start path_end
  puts $handle [join [list [$inst getName] [[$inst getMaster] getName] [[$input getNet] getName] \
    [[$output getNet] getName] [signal_source $inst] $path_start $path_end [join [lrange $sinks 0 15] " "]] \t]
}
close $handle

# Scan links: the cell that drives each scan input, through buffers and inverters, and the leaf
# nets that clock both ends
proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      return [$net getName]
    }
  }
  return none
}

proc scan_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    return [$inst findITerm $::scan_in_pin]
  }
  if {$master eq $::lockup_master} {
    return [$inst findITerm [lindex $::lockup_pins 1]]
  }
  return ""
}

set links {}
foreach inst [$block getInsts] {
  set input [scan_input $inst]
  if {$input eq "" || [$input getNet] eq "NULL"} {
    continue
  }
  set net [$input getNet]
  set source ""
  for {set step 0} {$step < 200} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set source [net_port_driver $net]
      break
    }
    set driving [$driver getInst]
    if {![is_repeater $driving]} {
      set source $driving
      break
    }
    set net [[lindex [signal_pins $driving] 0] getNet]
  }
  if {$source eq ""} {
    fail "scan input [iterm_name $input] has no driver"
  }
  if {[string match "*_p_odb__dbInst" $source]} {
    set from [$source getName]
    set from_kind [expr {[[$source getMaster] isBlock] ? "partition" : [[$source getMaster] getName]}]
    set from_leaf [clock_net $source]
  } else {
    set from $source
    set from_kind port
    set from_leaf none
  }
  lappend links [list [iterm_name $input] $from $from_kind $from_leaf [clock_net $inst]]
}

# Hold buffers out: each one's loads go back to its input net
set before [llength [$block getInsts]]
set removed 0
dict for {name inst} $hold_buffers {
  lassign [signal_pins $inst] input output
  set input_net [$input getNet]
  set output_net [$output getNet]
  if {[llength [$output_net getBTerms]]} {
    if {[llength [$input_net getBTerms]]} {
      fail "$name joins two ports"
    }
    set keep $output_net
    set drop $input_net
  } else {
    set keep $input_net
    set drop $output_net
  }
  $input disconnect
  $output disconnect
  foreach iterm [$drop getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $drop
  incr removed
}
set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] $hold_pattern]]
if {$removed != [dict size $hold_buffers] || $left || [llength [$block getInsts]] != $before - $removed} {
  fail "removed $removed of [dict size $hold_buffers] hold buffers, $left left"
}
puts "buffer classes: removed $removed hold buffers, [llength [$block getInsts]] instances left"

# Hold before repair, placement estimate
estimate_parasitics -placement
write_slacks $out/${design}_endpoints.tsv $endpoints

set handle [open $out/${design}_scan_links.tsv w]
puts $handle "scan_input\tfrom\tfrom_kind\tfrom_leaf\tto_leaf\tslack_ps"
set link_pins [lmap link $links {lindex $link 0}]
set link_slacks [hold_paths $link_pins]
foreach link $links {
  puts $handle [join [concat $link [lindex [dict get $link_slacks [lindex $link 0]] 0]] \t]
}
close $handle

# Full clock paths into every endpoint, with the flow's derate, and the same paths without it
set path_starts {}
set handle [open $out/${design}_endpoints.tsv]
gets $handle header
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name slack start
  if {$slack ne "NA"} {
    dict set path_starts $name $start
  }
}
close $handle

proc report_paths {path starts} {
  file delete $path
  dict for {name start} $starts {
    set from [timing_object $start]
    if {[get_pins -quiet $start] ne ""} {
      set from [get_property $from instance]
    }
    report_checks -path_delay min -from $from -to [timing_object $name] -format full_clock_expanded \
      -digits 3 >> $path
  }
}

report_paths $out/${design}_paths.rpt $path_starts
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach master $srams {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells]} {
    set_timing_derate -early 1.0 -cell_delay $cells
    set_timing_derate -late 1.0 -cell_delay $cells
  }
}
report_paths $out/${design}_paths_nominal.rpt $path_starts
puts "buffer classes: $design final done"
