# Hand-off views read back in the timer: a cell's abstract against its Liberty at each corner, or a
# level's netlist with its parasitics and one mode's constraints

source $::env(SCRIPTS_DIR)/checks.tcl
set design $::env(DESIGN)
set faults 0

proc result {passed item detail} {
  puts "[expr {$passed ? {PASS} : {FAIL}}] $::design $item: $detail"
  if {!$passed} {
    incr ::faults
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Abstract and Liberty of one cell
if {$::env(READBACK) eq "abstract"} {
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    flow_fail "no MACRO $design in $::env(MACRO_LEFS)"
  }
  set signal {}
  set supply {}
  set stray_supply {}
  set layers {}
  foreach mterm [$master getMTerms] {
    set kind [$mterm getSigType]
    set pin_layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
    set pin_layers [lsort -unique $pin_layers]
    if {$kind in {POWER GROUND}} {
      lappend supply "[$mterm getName] on [join $pin_layers /]"
      if {![llength $pin_layers]} {
        lappend stray_supply "[$mterm getName] without a shape"
      }
      foreach layer $pin_layers {
        if {$layer ni $::env(SUPPLY_PIN_LAYERS)} {
          lappend stray_supply "[$mterm getName] $layer"
        }
      }
    } else {
      dict set signal [$mterm getName] [string tolower [$mterm getIoType]]
      foreach layer $pin_layers {
        dict incr layers $layer
      }
    }
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      lappend obstructions [$layer getName]
    }
  }
  result [expr {![llength $stray_supply]}] "abstract" "[$master getName] [$master getType], [expr {[$master getWidth] / 1000.0}] x\
    [expr {[$master getHeight] / 1000.0}] um, [dict size $signal] signal pins on\
    [join [lmap {layer count} $layers {string cat "$layer ($count)"}] {, }], supply [join $supply {, }],\
    obstructions on [join [lsort -unique $obstructions] { }]\
    [expr {[llength $stray_supply] ? "; supply pins off $::env(SUPPLY_PIN_LAYERS): [lrange $stray_supply 0 3]" : ""}]"

  foreach lib $::env(CELL_LIBS) {
    set file [open $lib]
    set first [gets $file]
    close $file
    read_liberty $lib
    regexp {library\s*\(\s*"?([^")\s]+)} [read [set file [open $lib]]] -> library
    close $file
    set cell [get_lib_cells -quiet $library/$design]
    if {![llength $cell]} {
      result 0 "[file tail $lib]" "no cell $design in library $library"
      continue
    }
    set ports {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$direction ni {power ground}} {
        dict set ports [get_property $pin name] $direction
      }
    }
    set missing [lmap name [dict keys $signal] {expr {[dict exists $ports $name] ? [continue] : $name}}]
    set extra [lmap name [dict keys $ports] {expr {[dict exists $signal $name] ? [continue] : $name}}]
    set turned {}
    dict for {name direction} $signal {
      if {[dict exists $ports $name] && [dict get $ports $name] ne $direction} {
        lappend turned "$name $direction/[dict get $ports $name]"
      }
    }
    set estimate [expr {[string match {/\* Estimate:*} $first] ? ", marked as an estimate" : ""}]
    result [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] "[file tail $lib]" \
      "[dict size $ports] signal ports against the abstract's [dict size $signal]$estimate\
      [expr {[llength $missing] ? "; not in the Liberty: [lrange $missing 0 3]" : ""}]\
      [expr {[llength $extra] ? "; not in the abstract: [lrange $extra 0 3]" : ""}]\
      [expr {[llength $turned] ? "; directions differ: [lrange $turned 0 3]" : ""}]"
  }
}

# Netlist, parasitics and one mode's constraints of a level, at the slow corner. The constraints
# are read from the hand-off folder alone, with every name that they query matched.
if {$::env(READBACK) eq "timing"} {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_DIR)/$design.v
  link_design $design
  set block [ord::get_db_block]
  result 1 "netlist" "[llength [$block getInsts]] instances, [llength [$block getNets]] nets"

  read_spef $::env(HANDOFF_DIR)/${design}_slow.spef
  set sdc $::env(HANDOFF_DIR)/${design}_$::env(MODE).sdc
  set sdc_file [open $sdc]
  set text [read $sdc_file]
  close $sdc_file
  set outside [regexp -all -line {^\s*(source|read_sdc|include)\s} $text]
  result [expr {$outside == 0}] "[file tail $sdc] stands alone" "$outside lines read other files"
  read_constraints $sdc
  result 1 "[file tail $sdc] names" "every query matches"

  # Drivers of nets without loads, such as unused carry outputs, have no wires and so no parasitics
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  set unloaded 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name] || ![llength [set pin [get_pins -quiet $name]]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr unloaded
    } else {
      lappend unannotated $name
    }
  }
  result [expr {![llength $unannotated]}] "[file tail ${design}_slow.spef]" \
    "[llength $unannotated] loaded nets without parasitics, $unloaded drivers of unloaded nets left out\
    [expr {[llength $unannotated] ? "; first [lrange $unannotated 0 3]" : ""}]"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

if {$faults} {
  flow_fail "$faults read-back items failed"
}
