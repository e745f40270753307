# Bank outline, macros and pins

# Outline: the cells and macros at the starting utilization, in the plan's shape; whole sites
# across and an even number of rows up
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $core_aspect / (2 * $row_height)) * 2 * $row_height}]
set inset [expr {$south_inset_rows * $row_height}]
set die_width $core_width
set die_height [expr {$core_height + $inset}]

# The north margin comes out of the core, so the outline stays as the utilization sets it
set core_top [expr {$die_height - $north_inset_rows * $row_height}]
set row_span [expr {$core_top - $inset}]
puts [format "outline: %.3f x %.3f um, core %.3f um high; cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $die_width $die_height $row_span $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $row_span)}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 $inset $core_width $core_top] -site $site
source $::env(MAKE_TRACKS)

# Macros by kind, in name order
set data_srams {}
set tag_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      lappend data_srams [$inst getName]
    }
    fakeram7_64x28 {
      lappend tag_srams [$inst getName]
    }
  }
}
set tag_srams [lsort -dictionary $tag_srams]
if {[llength $data_srams] != 2 || [llength $tag_srams] != 4} {
  flow_fail "expected two data and four tag SRAMs, found [llength $data_srams] and [llength $tag_srams]"
}

# The low half of the record goes west, beside the low bits of the read port
set data_srams [lsort -dictionary -decreasing $data_srams]
if {![string match *low* [lindex $data_srams 0]]} {
  flow_fail "no data SRAM holds the low half: $data_srams"
}

# Data SRAMs against the west and east edges, in the south corners of the core, with their pins
# facing inward: the west one is mirrored so that its pins face east
set data_master [[$block findInst [lindex $data_srams 0]] getMaster]
set data_width [expr {double([$data_master getWidth]) / $dbu}]

# The SRAMs' pins lie on the M4 tracks only when the macro's origin is a whole number of track
# pitches up; the rows' pitch is not one, and the router finds no access to pins between tracks
set data_y [expr {ceil($inset / $sram_pin_pitch - 1e-9) * $sram_pin_pitch}]
place_macro -macro_name [lindex $data_srams 0] -location [list 0 $data_y] -orientation MY -exact
place_macro -macro_name [lindex $data_srams 1] \
  -location [list [expr {$die_width - $data_width}] $data_y] -orientation R0 -exact

# Tag SRAMs stacked a few rows above the south edge, so that the pins in front of them keep a
# channel; their pins alternate west and east to spread the wiring. Abutted, the lowest pin of one
# SRAM could be reached only past the corner of the one below, so they stand a few tracks apart.
set tag_master [[$block findInst [lindex $tag_srams 0]] getMaster]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set tag_x [expr {round(($die_width - $tag_width) / 2 / $site_width) * $site_width}]
set y [expr {$inset + $tag_stack_gap}]
foreach name $tag_srams orientation {R0 MY R0 MY} {
  place_macro -macro_name $name -location [list $tag_x $y] -orientation $orientation -exact
  set y [expr {$y + $tag_height + $tag_stack_spacing}]
}

# Signal pins on the south edge, west to east. The top brings fill and takes miss requests from the
# west end of its spine; lookups, the clock and the read port sit in the middle, before the records.
set pin_order {
  fill_data* fill_valid fill_ready
  miss_index* miss_valid miss_ready
  rst_n clk
  lookup_index* lookup_valid lookup_credit
  read_valid read_data* status_resident*
  event_* inject_parity parity_armed init_done
  scan_en scan_in* scan_out*
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend ports [$bterm getName]
  }
}
set ordered {}
foreach pattern $pin_order {
  foreach name [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]] {
    if {$name ni $ordered} {
      lappend ordered $name
    }
  }
}
set left {}
foreach name $ports {
  if {$name ni $ordered} {
    lappend left $name
  }
}
if {[llength $left]} {
  flow_fail "ports without a place in the pin order: $left"
}

# Evenly spread between the data SRAMs, each on a track of its own
set first [expr {$data_width + $macro_halo}]
set last [expr {$die_width - $data_width - $macro_halo}]
set step [expr {($last - $first) / ([llength $ordered] - 1)}]
set x $first
foreach name $ordered {
  set track_x [expr {round(($x - $pin_offset) / $pin_track) * $pin_track + $pin_offset}]
  place_pin -pin_name $name -layer $pin_layer -location [list $track_x [expr {[lindex $pin_size 1] / 2}]] -pin_size $pin_size
  set x [expr {$x + $step}]
}
puts "pins: [llength $ordered] on the south edge, [format %.3f $step] um apart"
