# Top power grid: M8 and M9 mesh under the bumps, down to the banks, the rows and the sensor

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SENSOR -inst_pattern "^${sensor_instance}$" -pin_pattern {^VDD_SENSOR$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SENSOR

# Bump sites lie on a 50 um grid from the die's corner, VDD and VSS in a
# checkerboard. The site nearest the die centre is the sensor's.
set bump_pitch [expr {round($bump_pitch_um * $dbu)}]
proc nearest_site {centre} {
  set site [expr {round(floor(double($centre) / $::bump_pitch) * $::bump_pitch + $::bump_pitch / 2)}]
  if {abs($site + $::bump_pitch - $centre) < abs($site - $centre)} {
    incr site $::bump_pitch
  } elseif {abs($site - $::bump_pitch - $centre) < abs($site - $centre)} {
    incr site -$::bump_pitch
  }
  return $site
}
set bump_x [nearest_site [expr {([$die xMin] + [$die xMax]) / 2}]]
set bump_y [nearest_site [expr {([$die yMin] + [$die yMax]) / 2}]]

# Mesh straps in pairs, VDD 4 um below or west of each bump line and VSS
# 4 um above or east of it. Two more pairs run between neighbouring bump
# lines, which keeps every row and bank pin within about 8 um of the mesh.
# Stripe offsets give the first strap's centre, counted from the core's corner.
set mesh_pitch_um [expr {$bump_pitch_um / 3}]
set first_line_um [expr {fmod($bump_pitch_um / 2, $mesh_pitch_um)}]
if {$first_line_um < 4.0 + $mesh_width_um} {
  set first_line_um [expr {$first_line_um + $mesh_pitch_um}]
}
set strap_offset_um [expr {$first_line_um - 4.0}]
set strap_spacing_um [expr {8.0 - $mesh_width_um}]
set half_mesh [expr {round($mesh_width_um * $dbu / 2)}]
set m8_offset_um [expr {$strap_offset_um - ([$core yMin] - [$die yMin]) / double($dbu)}]
set m9_offset_um [expr {$strap_offset_um - ([$core xMin] - [$die xMin]) / double($dbu)}]

# Fill pairs. Two more pairs in every mesh pitch, VSS then VDD 2.62 um after
# each VDD strap and VDD then VSS 10.62 um after it, so the straps alternate
# about 2.7 um apart and a 16 um pad covers three straps of its own net. The
# gaps stay 20 nm over the 1 um that wide M8 and M9 need, against rounding. A
# single strap under each bump, at 0.4 ohm a square, left 2.0% of drop on VDD.
# They are laid after pdngen. On M8 they join only up to M9 and down to the
# banks' M7 straps, because pdngen would drop a via stack from each of them
# to every M5 strap in the spine, and those stacks take M6 and M7 tracks. On
# M9, pdngen kept a single strap of a second stripe set on the layer.
set fill_pairs {{2.62 {VSS VDD}} {10.62 {VDD VSS}}}
set fill_spacing_um [expr {2.62 - $mesh_width_um}]

# Sensor supply. VDD_SENSOR comes down from its bump site on two M9 straps
# above the middle of the sensor's pin, which the solver takes as the point
# where the sensor draws its current. A landing at one end of the 10 um pin
# left its 0.288 um of M6 carrying the whole current for 4.7 um (about 7 mV).
# The mesh keeps 2 um clear of these shapes while it is built.
proc largest_pin_box {inst pin_name} {
  set best {}
  set area 0
  foreach shape [[$inst findITerm $pin_name] getGeometries] {
    lassign $shape layer rect
    if {[$rect area] > $area} {
      set area [$rect area]
      set best [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $best
}

# Cut sizes and pitches in database units: V6 and V7 spaced for the deck, V8 for the mesh.
# Arrays of one size share one via definition.
set cut_rules {V6 {32 78} V7 {32 78} V8 {40 114}}
set via_masters {}
proc cut_array {swire cut_name lower upper} {
  global block tech cut_rules via_masters
  lassign $lower x0 y0 x1 y1
  lassign $upper u0 v0 u1 v1
  set x0 [expr {max($x0, $u0)}]
  set y0 [expr {max($y0, $v0)}]
  set x1 [expr {min($x1, $u1)}]
  set y1 [expr {min($y1, $v1)}]
  lassign [dict get $cut_rules $cut_name] size pitch
  set enclosure 20
  set columns [expr {($x1 - $x0 - 2 * $enclosure - $size) / $pitch + 1}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure - $size) / $pitch + 1}]
  if {$columns < 1 || $rows < 1 || $columns * $rows < 4} {
    flow_fail "fewer than four cuts fit on $cut_name for [[$swire getNet] getName] at ($x0 $y0 $x1 $y1)"
  }
  set key "$cut_name [expr {$x1 - $x0}] [expr {$y1 - $y0}]"
  if {![dict exists $via_masters $key]} {
    set cut_layer [$tech findLayer $cut_name]
    set params [odb::dbViaParams]
    $params setCutLayer $cut_layer
    $params setBottomLayer [$cut_layer getLowerLayer]
    $params setTopLayer [$cut_layer getUpperLayer]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing [expr {$pitch - $size}]
    $params setYCutSpacing [expr {$pitch - $size}]
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    set array_x [expr {($columns - 1) * $pitch + $size}]
    set array_y [expr {($rows - 1) * $pitch + $size}]
    foreach side {Bottom Top} {
      $params setX${side}Enclosure [expr {($x1 - $x0 - $array_x) / 2}]
      $params setY${side}Enclosure [expr {($y1 - $y0 - $array_y) / 2}]
    }
    set via [odb::dbVia_create $block "grid_array_[dict size $via_masters]"]
    $via setViaParams $params
    dict set via_masters $key $via
  }
  odb::dbSBox_create $swire [dict get $via_masters $key] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
  return [expr {$columns * $rows}]
}

proc metal {swire layer_name box} {
  odb::dbSBox_create $swire [$::tech findLayer $layer_name] {*}$box STRIPE
}

proc grow {box by} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

# Long straps of a net on one layer
proc net_straps {net_name layer_name} {
  set straps {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name
          && max([$box getDX], [$box getDY]) > 40 * $::dbu} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}

# Three M7 straps side by side, 0.544 um wide and 0.096 um apart, centred on
# a pin's middle and reaching from the pin to an M8 shape above or below it.
# M7 edges lie on the 32 nm grid that the deck asks for.
proc sensor_drop {swire pin m8_box centre_x} {
  lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
  lassign $m8_box m8_x0 m8_y0 m8_x1 m8_y1
  set y0 [expr {int(floor(min($pin_y0, $m8_y0) / 32.0)) * 32}]
  set y1 [expr {int(ceil(max($pin_y1, $m8_y1) / 32.0)) * 32}]
  set width 544
  set gap 96
  set first_x [expr {int(round(($centre_x - 1.5 * $width - $gap) / 32.0)) * 32}]
  set cuts {}
  for {set strap 0} {$strap < 3} {incr strap} {
    set x0 [expr {$first_x + $strap * ($width + $gap)}]
    set box [list $x0 $y0 [expr {$x0 + $width}] $y1]
    metal $swire M7 $box
    lappend cuts [cut_array $swire V7 $box $m8_box] [cut_array $swire V6 $box $pin]
  }
  return $cuts
}

# Sensor supply geometry
set sensor [$block findInst $sensor_instance]
lassign [largest_pin_box $sensor VDD_SENSOR] pin_layer pin_x0 pin_y0 pin_x1 pin_y1
if {[$pin_layer getName] ne "M6"} {
  flow_fail "the sensor's VDD_SENSOR pin is on [$pin_layer getName], not M6"
}
set sensor_pin [list $pin_x0 $pin_y0 $pin_x1 $pin_y1]
set pin_middle [expr {($pin_x0 + $pin_x1) / 2}]
set drop_y [expr {($pin_y0 + $pin_y1) / 2}]
set half_pad [expr {round($bump_pad_um * $dbu / 2)}]
set half_landing [expr {round(0.5 * $dbu)}]
set strap_pitch [expr {round(($mesh_width_um + 1.04) * $dbu)}]
set east_strap_x [expr {min($pin_middle, $bump_x + $half_pad - $half_mesh)}]
set sensor_straps {}
foreach strap_x [list [expr {$east_strap_x - $strap_pitch}] $east_strap_x] {
  lappend sensor_straps [list [expr {$strap_x - $half_mesh}] [expr {$bump_y - $half_pad}] \
    [expr {$strap_x + $half_mesh}] [expr {$drop_y + $half_landing}]]
}
# An M8 shape that takes the three drop straps reaches 1 um either side of the pin's middle
set drop_reach [expr {round(1.0 * $dbu)}]
set m8_landing [list [expr {min([lindex $sensor_straps 0 0], $pin_middle - $drop_reach)}] [expr {$drop_y - $half_landing}] \
  [expr {max([lindex $sensor_straps 1 2], $pin_middle + $drop_reach)}] [expr {$drop_y + $half_landing}]]

# Mesh kept clear of the sensor's supply
set margin [expr {round(2.0 * $dbu)}]
set keep_clear {}
set m9_clear [list [lindex $sensor_straps 0 0] [lindex $sensor_straps 0 1] [lindex $sensor_straps 1 2] [lindex $sensor_straps 1 3]]
set m8_clear $m8_landing
foreach {layer_name box} [list M9 $m9_clear M8 $m8_clear] {
  lappend keep_clear [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}[grow $box $margin]]
}

# The spine's M5 straps stop a row short of the north banks' pin edges, where the pins' own M5
# wires leave the banks. Left alone, pdngen runs the VSS straps to within 0.1 um of them. At the
# south banks the straps already end a row clear, and a band there would cut the feed of the
# spine's lowest row.
set row_dbu [expr {round($row_height * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master || [$inst getOrient] ne "R0"} {
    continue
  }
  set box [$inst getBBox]
  lappend keep_clear [odb::dbObstruction_create $block [$tech findLayer M5] \
    [$box xMin] [expr {[$box yMin] - $row_dbu}] [$box xMax] [$box yMin]]
}

# Core grid: rails in the rows, M5 straps across them, and the mesh on top.
# The spine and the strip take their supply from M5 straps that rise
# straight to M8. One more M8 pair runs along the strip, which lies below
# the first bump row. The stacks from M5 to M8 keep to seven cut rows, so
# their M6 pads stay under M6's 0.64 um width limit.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_width_um -spacing $strap_spacing_um \
  -pitch $mesh_pitch_um -offset $m8_offset_um -nets {VDD VSS} -allow_out_of_core -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $mesh_width_um -spacing 1.0 \
  -pitch [expr {2 * [$die dy] / double($dbu)}] -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width_um -spacing $strap_spacing_um \
  -pitch $mesh_pitch_um -offset $m9_offset_um -nets {VDD VSS} -allow_out_of_core -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: M7 straps across their M6 supply pins, up to the mesh
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M7 -width $bank_strap_width_um -spacing 0.8 \
  -pitch $bank_strap_pitch_um -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

pdngen
foreach obstruction $keep_clear {
  odb::dbObstruction_destroy $obstruction
}

# Fill straps on M9, then on M8, across the die and clear of the sensor's supply. Each joins
# every crossing strap of its net on the layers next to it.
proc fill_boxes {vertical clear} {
  global die dbu strap_offset_um mesh_pitch_um mesh_width_um fill_pairs fill_spacing_um half_mesh
  lassign $clear k0 k1 k2 k3
  if {$vertical} {
    set low [$die xMin]
    set high [$die xMax]
  } else {
    set low [$die yMin]
    set high [$die yMax]
  }
  set boxes {VDD {} VSS {}}
  for {set line [expr {$low + $strap_offset_um * $dbu}]} {$line < $high} {set line [expr {$line + $mesh_pitch_um * $dbu}]} {
    foreach pair $fill_pairs {
      lassign $pair shift nets
      set centre [expr {round($line + $shift * $dbu)}]
      foreach net_name $nets {
        set c0 [expr {$centre - $half_mesh}]
        set c1 [expr {$centre + $half_mesh}]
        set centre [expr {$centre + round(($mesh_width_um + $fill_spacing_um) * $dbu)}]
        if {$c0 < $low || $c1 > $high} {
          continue
        }
        if {$vertical && $c1 > $k0 && $c0 < $k2} {
          set pieces [list [list $c0 [$die yMin] $c1 $k1] [list $c0 $k3 $c1 [$die yMax]]]
        } elseif {$vertical} {
          set pieces [list [list $c0 [$die yMin] $c1 [$die yMax]]]
        } elseif {$c1 > $k1 && $c0 < $k3} {
          set pieces [list [list [$die xMin] $c0 $k0 $c1] [list $k2 $c0 [$die xMax] $c1]]
        } else {
          set pieces [list [list [$die xMin] $c0 [$die xMax] $c1]]
        }
        foreach piece $pieces {
          dict lappend boxes $net_name $piece
        }
      }
    }
  }
  return $boxes
}

# A strap crosses a fill strap when it spans the fill strap's width and lies within its length
proc crosses {fill strap} {
  lassign $fill f0 f1 f2 f3
  lassign $strap s0 s1 s2 s3
  return [expr {($s0 >= $f0 && $s2 <= $f2 && $s1 <= $f1 && $s3 >= $f3)
    || ($s1 >= $f1 && $s3 <= $f3 && $s0 <= $f0 && $s2 >= $f2)}]
}

foreach {layer_name vertical clear joins} [list M9 1 [grow $m9_clear $margin] {V8 M8} \
    M8 0 [grow $m8_clear $margin] {V8 M9 V7 M7}] {
  set boxes [fill_boxes $vertical $clear]
  foreach net_name {VDD VSS} {
    set targets {}
    foreach {cut_name other_layer} $joins {
      lappend targets $cut_name [net_straps $net_name $other_layer]
    }
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set arrays 0
    foreach box [dict get $boxes $net_name] {
      metal $swire $layer_name $box
      foreach {cut_name straps} $targets {
        foreach strap $straps {
          if {[crosses $box $strap]} {
            cut_array $swire $cut_name $box $strap
            incr arrays
          }
        }
      }
    }
    puts "pdn: [llength [dict get $boxes $net_name]] $layer_name fill straps of $net_name with $arrays via arrays"
  }
}

# VDD_SENSOR straps, landing and drop onto the pin
set sensor_net [$block findNet VDD_SENSOR]
$sensor_net setSpecial
set swire [odb::dbSWire_create $sensor_net ROUTED]
set cuts {}
foreach strap $sensor_straps {
  metal $swire M9 $strap
  lappend cuts [cut_array $swire V8 $m8_landing $strap]
}
metal $swire M8 $m8_landing
lappend cuts {*}[sensor_drop $swire $sensor_pin $m8_landing $pin_middle]

# The bump site is the net's pin, as the M9 straps are for VDD and VSS
set pin_term [odb::dbBTerm_create $sensor_net VDD_SENSOR]
$pin_term setSigType POWER
$pin_term setIoType INOUT
set pin_shape [odb::dbBPin_create $pin_term]
foreach strap $sensor_straps {
  odb::dbBox_create $pin_shape [$tech findLayer M9] [lindex $strap 0] [expr {$bump_y - $half_pad}] \
    [lindex $strap 2] [expr {$bump_y + $half_pad}]
}
$pin_shape setPlacementStatus FIRM
puts "pdn: VDD_SENSOR from the bump site at ([expr {$bump_x / double($dbu)}], [expr {$bump_y / double($dbu)}]) um, cuts: $cuts"

# Sensor ground: from the nearest VSS strap on M8 that passes over the pin's
# middle, on the side away from the VDD_SENSOR landing
lassign [largest_pin_box $sensor VSS] pin_layer pin_x0 pin_y0 pin_x1 pin_y1
set ground_pin [list $pin_x0 $pin_y0 $pin_x1 $pin_y1]
set ground_middle [expr {($pin_x0 + $pin_x1) / 2}]
set ground_y [expr {($pin_y0 + $pin_y1) / 2}]
set m8_ground {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"
        || [$box xMin] > $ground_middle - $drop_reach || [$box xMax] < $ground_middle + $drop_reach} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($y - $drop_y) * ($ground_y - $drop_y) <= 0} {
      continue
    }
    if {$m8_ground eq "" || abs($y - $ground_y) < abs(([lindex $m8_ground 1] + [lindex $m8_ground 3]) / 2 - $ground_y)} {
      set m8_ground [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {$m8_ground eq ""} {
  flow_fail "no M8 VSS strap on the ground side of the sensor"
}
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set cuts [sensor_drop $swire $ground_pin $m8_ground $ground_middle]
puts "pdn: sensor VSS from the M8 strap at [expr {([lindex $m8_ground 1] + [lindex $m8_ground 3]) / 2.0 / $dbu}] um, cuts: $cuts"

# The grid is complete, so the stage's own pdngen call finds nothing left to build
pdngen -reset
