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
# 4 um above or east of it, so every 16 um pad covers one strap of each net
# on M8 and M9. Two more pairs run between neighbouring bump lines, which
# keeps every row and bank pin within about 8 um of the mesh. Stripe offsets
# give the first strap's centre, counted from the core's corner.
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

# Sensor supply. VDD_SENSOR takes the place of the VDD strap on M9 from the
# sensor's bump site to above the sensor, so that strap has a gap there, and
# drops through via arrays onto the sensor's pin. The mesh keeps 2 um clear
# of these shapes while it is built.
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

# Cut sizes and pitches in database units: V6 and V7 spaced for the deck, V8 for the mesh
set cut_rules {V6 {32 78} V7 {32 78} V8 {40 114}}
set via_count 0
proc cut_array {swire cut_name lower upper} {
  global block tech cut_rules via_count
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
    flow_fail "fewer than four cuts fit on $cut_name for [$swire getNet]"
  }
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
  set via [odb::dbVia_create $block "sensor_supply_[incr via_count]"]
  $via setViaParams $params
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
  return [expr {$columns * $rows}]
}

proc metal {swire layer_name box} {
  odb::dbSBox_create $swire [$::tech findLayer $layer_name] {*}$box STRIPE
}

# Sensor supply geometry
set sensor [$block findInst $sensor_instance]
lassign [largest_pin_box $sensor VDD_SENSOR] pin_layer pin_x0 pin_y0 pin_x1 pin_y1
if {[$pin_layer getName] ne "M6"} {
  flow_fail "the sensor's VDD_SENSOR pin is on [$pin_layer getName], not M6"
}
set sensor_pin [list $pin_x0 $pin_y0 $pin_x1 $pin_y1]
set half_landing [expr {round(0.272 * $dbu)}]
set half_pad [expr {round($bump_pad_um * $dbu / 2)}]
set strap_x [expr {$bump_x - round(4.0 * $dbu)}]
set drop_x [expr {min(max($strap_x, $pin_x0 + $half_landing), $pin_x1 - $half_landing)}]
set drop_y [expr {($pin_y0 + $pin_y1) / 2}]
set m9_strap [list [expr {$strap_x - $half_mesh}] [expr {min($bump_y - $half_pad, $drop_y - $half_mesh)}] \
  [expr {$strap_x + $half_mesh}] [expr {max($bump_y + $half_pad, $drop_y + $half_mesh)}]]
set m8_landing [list [expr {min($strap_x - $half_mesh, $drop_x - $half_landing)}] [expr {$drop_y - $half_mesh}] \
  [expr {max($strap_x + $half_mesh, $drop_x + $half_landing)}] [expr {$drop_y + $half_mesh}]]
set m7_landing [list [expr {$drop_x - $half_landing}] [expr {$drop_y - $half_landing}] \
  [expr {$drop_x + $half_landing}] [expr {$drop_y + $half_landing}]]

# Mesh kept clear of the sensor's supply
set margin [expr {round(2.0 * $dbu)}]
set keep_clear {}
foreach {layer_name box} [list M9 $m9_strap M8 $m8_landing] {
  lassign $box x0 y0 x1 y1
  lappend keep_clear [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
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
# the first bump row.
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
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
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

# VDD_SENSOR strap and via arrays
set sensor_net [$block findNet VDD_SENSOR]
$sensor_net setSpecial
set swire [odb::dbSWire_create $sensor_net ROUTED]
metal $swire M9 $m9_strap
metal $swire M8 $m8_landing
metal $swire M7 $m7_landing
set cuts [list [cut_array $swire V8 $m8_landing $m9_strap] [cut_array $swire V7 $m7_landing $m8_landing] \
  [cut_array $swire V6 $sensor_pin $m7_landing]]

# The bump site is the net's pin, as the M9 straps are for VDD and VSS
set pin_term [odb::dbBTerm_create $sensor_net VDD_SENSOR]
$pin_term setSigType POWER
$pin_term setIoType INOUT
set pin_shape [odb::dbBPin_create $pin_term]
odb::dbBox_create $pin_shape [$tech findLayer M9] [lindex $m9_strap 0] [expr {$bump_y - $half_pad}] \
  [lindex $m9_strap 2] [expr {$bump_y + $half_pad}]
$pin_shape setPlacementStatus FIRM
puts "pdn: VDD_SENSOR from the bump site at ([expr {$bump_x / double($dbu)}], [expr {$bump_y / double($dbu)}]) um, cuts V8 V7 V6: $cuts"

# Sensor ground: an M7 strap from the nearest M8 VSS strap onto its VSS pin
lassign [largest_pin_box $sensor VSS] pin_layer pin_x0 pin_y0 pin_x1 pin_y1
set ground_pin [list $pin_x0 $pin_y0 $pin_x1 $pin_y1]
set ground_x [expr {min(max($drop_x, $pin_x0 + $half_landing), $pin_x1 - $half_landing)}]

# The drop keeps at least a micron from the M5 straps, whose own via stacks up to M8 would
# otherwise stand on its V7 cuts
set m5_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"
          && [$box xMax] > $pin_x0 - $dbu && [$box xMin] < $pin_x1 + $dbu} {
        lappend m5_straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set best_x $ground_x
set best_gap -1
for {set x [expr {$pin_x0 + $half_landing}]} {$x <= $pin_x1 - $half_landing} {incr x 24} {
  set gap $dbu
  foreach strap $m5_straps {
    lassign $strap strap_x0 strap_x1
    set gap [expr {min($gap, max($strap_x0 - $x, $x - $strap_x1, 0))}]
  }
  if {$gap > $best_gap || ($gap == $best_gap && abs($x - $ground_x) < abs($best_x - $ground_x))} {
    set best_x $x
    set best_gap $gap
  }
}
set ground_x $best_x
set ground_y [expr {($pin_y0 + $pin_y1) / 2}]
set m8_ground {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box xMin] > $ground_x || [$box xMax] < $ground_x} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($y - $drop_y) * ($ground_y - $drop_y) <= 0} {
      continue
    }
    if {$m8_ground eq "" || abs($y - $ground_y) < abs([lindex $m8_ground 4] - $ground_y)} {
      set m8_ground [list [expr {$ground_x - $half_mesh}] [$box yMin] [expr {$ground_x + $half_mesh}] [$box yMax] $y]
    }
  }
}
if {$m8_ground eq ""} {
  flow_fail "no M8 VSS strap on the ground side of the sensor"
}
set vss_y [lindex $m8_ground 4]
set m8_ground [lrange $m8_ground 0 3]
set m7_ground [list [expr {$ground_x - $half_landing}] [expr {min([lindex $m8_ground 1], $pin_y0)}] \
  [expr {$ground_x + $half_landing}] [expr {max([lindex $m8_ground 3], $pin_y1)}]]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
metal $swire M7 $m7_ground
set cuts [list [cut_array $swire V7 $m7_ground $m8_ground] [cut_array $swire V6 $ground_pin $m7_ground]]
puts "pdn: sensor VSS from the M8 strap at [expr {$vss_y / double($dbu)}] um, cuts V7 V6: $cuts"

# The grid is complete, so the stage's own pdngen call finds nothing left to build
pdngen -reset
