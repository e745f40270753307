# Flat timing of the top with its eight banks linked as netlists, one mode and corner a session

# Placed top without a routed layout: write parasitics estimated from the placement and stop
if {[info exists ::env(ESTIMATE_DEF)]} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_def $::env(ESTIMATE_DEF)
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
  exit 0
}

set mode $::env(MODE)
set corner $::env(CORNER)
if {$::env(CLOCKS) ni {propagated ideal}} {
  error "CLOCKS is propagated or ideal, not '$::env(CLOCKS)'"
}
set report_file $::env(REPORT_DIR)/${mode}_${corner}_paths.rpt
set outcomes {}

proc judge {passed text} {
  global outcomes
  lappend outcomes $passed
  puts "[expr {$passed ? {PASS} : {FAIL}}]  $text"
}

proc finish {} {
  global outcomes
  set passed [llength [lsearch -all $outcomes 1]]
  set failed [expr {[llength $outcomes] - $passed}]
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# The worst path of the given side, as {slack startpoint endpoint}, with the full path in the report file
proc worst_path {side title args} {
  global report_file
  set scratch $report_file.part
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 2 {*}$args > $scratch
  set handle [open $scratch]
  set text [read $handle]
  close $handle
  if {![string match "*Startpoint:*" $text] && ![string match "*No paths found*" $text]} {
    error "no report of '$title': [string trim $text]"
  }
  set worst {}
  foreach path [lrange [split [string map [list "Startpoint:" "\x01Startpoint:"] $text] "\x01"] 1 end] {
    if {![regexp {Startpoint: (\S+)} $path -> start] || ![regexp {Endpoint: (\S+)} $path -> end]
        || ![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $path -> slack]} {
      error "cannot read a path of '$title' in the report"
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end $path]
    }
  }
  set handle [open $report_file a]
  puts $handle "# $title\n[lindex $worst 3]"
  close $handle
  file delete $scratch
  lrange $worst 0 2
}

proc judge_path {side title args} {
  set path [worst_path $side $title {*}$args]
  if {![llength $path]} {
    judge 0 "$title: no constrained path"
    return
  }
  lassign $path slack start end
  judge [expr {$slack >= 0}] [format "%s: %.2f ps, %s to %s" $title $slack $start $end]
}

# Names of the ports and instance pins that the nets of a parasitics file connect
proc spef_pins {path} {
  set names {}
  set pins {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)\s*$} $line -> id name]} {
      dict set names $id $name
    } elseif {[regexp {^\*[PI] (\*\d+)?(\S*) } $line -> id rest]} {
      dict set pins [expr {$id eq "" ? "" : [dict get $names $id]}]$rest 1
    }
  }
  close $handle
  return $pins
}

puts "Flat timing, mode $mode, corner $corner"
if {[info exists ::env(TOP_ESTIMATED)] && $::env(TOP_ESTIMATED)} {
  puts "note: the top is a placed netlist with parasitics estimated from its placement, so every figure is an estimate"
}
puts "note: clocks $::env(CLOCKS)"
file delete $report_file

# Inputs
set missing {}
foreach {role path} [list "top netlist" $::env(TOP_NETLIST) "top parasitics" $::env(TOP_SPEF) \
                         "bank netlist" $::env(BANK_NETLIST) "bank parasitics" $::env(BANK_SPEF) \
                         "constraints" $::env(SDC_FILE)] {
  if {![file readable $path]} {
    lappend missing "$role [expr {$path eq {} ? {(none found)} : $path}]"
  }
}
foreach lib $::env(LIB_FILES) {
  if {![file readable $lib]} {
    lappend missing "Liberty $lib"
  }
}
judge [expr {![llength $missing]}] "inputs: [expr {[llength $missing] ? "missing [join $missing {, }]" : {all present}}]"
if {[llength $missing]} {
  finish
}

# Libraries and netlists
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gather_cache

set banks [lsort [lmap cell [get_cells -quiet -filter "ref_name == cache_bank" *] {
  if {![get_property $cell is_hierarchical]} continue
  get_full_name $cell
}]]
judge [expr {[llength $banks] == 8}] "link: [llength $banks] of 8 banks linked to the bank's netlist ([join $banks { }])"

set unbound {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {{} NULL}} {
    lappend unbound [get_full_name $cell]
  }
}
judge [expr {![llength $unbound]}] "link: [llength $unbound] cells without a Liberty view[expr {[llength $unbound] ? ", first [lrange $unbound 0 4]" : {}}]"

set sensor [get_cells -quiet u_sensor]
judge [expr {[llength $sensor] && [get_property $sensor liberty_cell] ni {{} NULL}}] \
  "link: sensor u_sensor timed by its own Liberty view"

# Parasitics, each file read once and ahead of the constraints. OpenSTA adds a second reading under
# -path to the first, which doubles the banks' wire loads, and a second reading of the top's file
# leaves the nets across the bank pins partly annotated.
read_spef $::env(TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(BANK_SPEF)
}

# The constraints measure port budgets from the mean arrival of the propagated clocks. A top that
# has no clock tree yet is timed with ideal clocks, since its unbuffered clock nets would swamp
# every path.
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
source $::env(SDC_FILE)
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Annotation. A driver whose net has no other pin has nothing to time, and extraction leaves it out.
# OpenSTA's capture of a report hides the command's errors, so the report must show both counts.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {[llength [regexp -all -inline {Found \d+ (?:partially )?unannotated drivers} $annotation]] != 2} {
  error "cannot read the parasitic annotation report: [string trim $annotation]"
}
set bare {}
set kind ""
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    set kind [expr {$partial eq {} ? {unannotated} : {partially annotated}}]
    continue
  }
  if {$line eq "" || $kind eq ""} continue
  set driver [get_pins -quiet $line]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
    set own 1
    # An output on no net, such as a full adder's unused carry, drives nothing
    if {![llength $net]} continue
  } else {
    set net [get_nets -quiet $line]
    set own 0
  }
  if {$kind eq "unannotated" && [llength $net] && [llength [get_pins -quiet -of_objects $net]] <= $own} continue
  lappend bare "$line ($kind)"
}
judge [expr {![llength $bare]}] "parasitics: [llength $bare] driven nets left without parasitics[expr {[llength $bare] ? ", first [lrange $bare 0 4]" : {}}]"

# Boundary nets. The timer takes a net across a bank pin as annotated once its driver's side is,
# so both files must connect every bank pin, or the far side's wire goes uncounted.
set inner [spef_pins $::env(BANK_SPEF)]
set outer [spef_pins $::env(TOP_SPEF)]
set open_pins {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    set port [string range [get_full_name $pin] [string length $bank/] end]
    if {![dict exists $inner $port]} {
      lappend open_pins "$bank/$port (bank side)"
    }
    if {![dict exists $outer $bank:$port]} {
      lappend open_pins "$bank/$port (top side)"
    }
  }
}
judge [expr {![llength $open_pins]}] "parasitics: [llength $open_pins] bank pin connections missing from the parasitics[expr {[llength $open_pins] ? ", first [lrange $open_pins 0 4]" : {}}]"

# Worst paths
foreach side {max min} check {setup hold} {
  judge_path $side "$check $mode $corner"
}

# Paths across the bank boundary
set bank_inputs {}
set bank_outputs {}
foreach bank $banks {
  lappend bank_inputs {*}[get_pins -filter "direction == input" $bank/*]
  lappend bank_outputs {*}[get_pins -filter "direction == output" $bank/*]
}
foreach side {max min} check {setup hold} {
  judge_path $side "$check $mode $corner, top into bank" -through $bank_inputs
  judge_path $side "$check $mode $corner, bank into top" -through $bank_outputs
}

# Functional bank pins alone, for the partition's budgets: in functional mode the worst path across
# the boundary otherwise runs from scan_in into a bank's scan input
set bank_data_inputs [lmap pin $bank_inputs {expr {[string match scan_* [get_property $pin name]] ? [continue] : $pin}}]
set bank_data_outputs [lmap pin $bank_outputs {expr {[string match scan_* [get_property $pin name]] ? [continue] : $pin}}]
foreach side {max min} check {setup hold} {
  judge_path $side "$check $mode $corner, top into bank data pins" -through $bank_data_inputs
  judge_path $side "$check $mode $corner, bank data pins into top" -through $bank_data_outputs
}

# Port budgets of the top, one interface at a time
foreach interface {element fill vertex miss s_axi scan} {
  set inputs [get_ports -quiet -filter "direction == input" ${interface}_*]
  set outputs [get_ports -quiet -filter "direction == output" ${interface}_*]
  if {![llength $inputs] || ![llength $outputs]} {
    judge 0 "ports: ${interface}_* has [llength $inputs] inputs and [llength $outputs] outputs"
    continue
  }
  foreach side {max min} check {setup hold} {
    judge_path $side "$check $mode $corner, from ${interface}_ inputs" -from $inputs
    judge_path $side "$check $mode $corner, to ${interface}_ outputs" -to $outputs
  }
}

# Resets, which are bounded by a maximum delay instead of a budget and have no hold check
foreach port {rst_n s_axi_aresetn} {
  judge_path max "setup $mode $corner, from $port" -from [get_ports $port]
}

# Sensor interface, timed by the sensor's own view
set sensor_inputs [get_pins -filter "direction == input" u_sensor/*]
set sensor_outputs [get_pins -filter "direction == output" u_sensor/*]
foreach side {max min} check {setup hold} {
  judge_path $side "$check $mode $corner, into the sensor" -to $sensor_inputs
  judge_path $side "$check $mode $corner, out of the sensor" -through $sensor_outputs
}

finish
