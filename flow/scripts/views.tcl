# Abstract, timing views and hand-off constraints of a routed level, one corner or one mode a session

source $::env(SCRIPTS_DIR)/load.tcl
set design $::env(DESIGN)
set views $::env(RESULTS_DIR)/views
set ::clock_tree_built 1

# Hand-off constraints of one mode, as sign-off reads them: parasitics first, then the committed
# SDC without the layout flow's exceptions. They are written out resolved, so that the port budgets
# no longer need the sign-off command's procedures.
if {[info exists ::env(MODE)]} {
  read_spef [file rootname $::env(FLOW_INPUT)].spef
  read_sdc $::env(MODE_SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${design}_$::env(MODE).sdc
  exit
}

set corner $::env(CORNER)

# The views come from constraints without the port driver, which the timing model would count
# into every arc
set sdc [open $::env(SDC_FILE)]
set text [read $sdc]
close $sdc
set copy [open $views/${design}_views.sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $copy

# The scan enable stays free, so that the model holds the shift paths as well
set ::scan_en_free 1
read_constraints $views/${design}_views.sdc
set_propagated_clock [all_clocks]

read_spef [file rootname $::env(FLOW_INPUT)].spef
set library $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $library

# A level that holds a typical-only SRAM, or a block whose own view is an estimate, is timed
# through typical timing at every corner, so its view says so in its first line
set estimated {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(TYPICAL_ONLY_CELLS)} {
    lappend estimated $master
  }
}
foreach lib $::env(LIB_FILES) {
  set file [open $lib]
  set first [gets $file]
  close $file
  if {[string match {/\* Estimate:*} $first]} {
    lappend estimated [file rootname [file tail $lib]]
  }
}
if {[llength $estimated]} {
  set file [open $library]
  set text [read $file]
  close $file
  set file [open $library w]
  puts $file "/* Estimate: timed at the $corner corner through the SRAMs' typical-only models (fakeram), by way of\
    [join [lsort -unique $estimated] {, }] */"
  puts -nonewline $file $text
  close $file
}

# The chip joins the supplies on their own layers alone. The rails' short stubs at the outline are
# shapes of the supply pins in the database too, so each pin is drawn anew without them for the
# abstract, and the layout keeps them.
if {$corner eq "slow"} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set kept [lmap box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        expr {[$layer getName] in $::env(SUPPLY_PIN_LAYERS)
          ? [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : [continue]}
      }]
      if {[llength $kept] == [llength [$bpin getBoxes]]} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus $status
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
