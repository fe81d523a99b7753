source [file dirname [info script]]/common.tcl

read_libraries
read_db $pnr_dir/1_floorplan.odb
set block [ord::get_db_block]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}
add_global_connection -net IOVSS -pin_pattern {^iovss$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The drop budget is 19.2 mV a rail, taken at 200 mW (167 mA), the top of the first power estimate. The top-metal
# mesh takes nearly all of it, and its drop follows pitch over width: 13.4 mV at 100/10, 21.3 mV at 150/10 and
# 10.5 mV at 75/10 (worst rail, trial placement at full size). 100/10 leaves 30% for the real power map.
set ring_width 10.0
set ring_spacing 3.0
set ring_offset 3.0
set stripe_width 10.0
set stripe_pitch 100.0
set rail_width 0.44

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
# The rails stop at the core edge: stacked vias down to them under the ring would close the channel along the
# west and east edges, which the pad wires beside the macro rows need.
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
  -offset [expr {$stripe_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $stripe_width -pitch $stripe_pitch \
  -offset [expr {$stripe_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The SRAMs stand on end, so their Metal4 supply pins (VDD! by the pin edge, VDDARRAY! over the array, VSS!
# throughout) run across the row. TopMetal1 straps over each macro cross them all, and one VDD strap of every
# 40 um pitch lands within the 39 um of VDD!. They meet the TopMetal2 stripes above.
define_pdn_grid -name sram_grid -macro -cells $macro_masters -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer TopMetal1 -width 4.0 -pitch 40.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_grid -layers {TopMetal1 TopMetal2}

pdngen

# PAD STRAPS
# pdngen joins pads to the ring only across the west and east edges, and there to every pad of the I/O ring.
# Each core supply pad instead gets one strap of its own from its core-side supply pin to its ring.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set strap_clearance [ord::microns_to_dbu 2.5]
set strap_min_width [ord::microns_to_dbu 10.0]

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# TopVia2 array filling a TopMetal1 and TopMetal2 overlap, after viagen67: 0.9 um cuts at a 1.96 um pitch.
proc top_via {swire area} {
  lassign $area x0 y0 x1 y1
  set cut 900
  set space 1060
  set enclosure 550
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $space) / ($cut + $space)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $space) / ($cut + $space)}]
  set name pad_strap_via_${columns}x${rows}
  set via [[ord::get_db_block] findVia $name]
  if {$via eq "NULL"} {
    set params [odb::dbViaParams]
    $params setCutLayer [$::tech findLayer TopVia2]
    $params setBottomLayer [$::tech findLayer TopMetal1]
    $params setTopLayer [$::tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    set via [odb::dbVia_create [ord::get_db_block] $name]
    $via setViaGenerateRule [$::tech findViaGenerateRule viagen67]
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

proc connect_supply_pad {inst net_name pin_layer} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set pad [box_of [$inst getBBox]]
  lassign $pad px0 py0 px1 py1
  set die_x [expr {[$::die xMax] / 2}]
  set die_y [expr {[$::die yMax] / 2}]
  if {$px1 - $px0 > $py1 - $py0} {
    set edge [expr {$px0 < $die_x ? "W" : "E"}]
    set ring_layer TopMetal1
  } else {
    set edge [expr {$py0 < $die_y ? "S" : "N"}]
    set ring_layer TopMetal2
  }
  set vertical [expr {$edge in {N S}}]

  # ring segments of both nets on this edge, and their distance from the pad
  foreach name {VDD VSS} {
    set best {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getWireShapeType] ne "RING" || [[$wire getTechLayer] getName] ne $ring_layer} {
          continue
        }
        set box [box_of $wire]
        set key [dict get {W 0 S 1 E 2 N 3} $edge]
        set position [lindex $box $key]
        if {$best eq "" || ($edge in {W S} && $position < [lindex $best $key]) \
            || ($edge in {E N} && $position > [lindex $best $key])} {
          set best $box
        }
      }
    }
    set ring($name) $best
  }
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set distance_own [expr {abs([lindex $ring($net_name) [expr {$vertical ? 1 : 0}]] - [lindex $pad [expr {$vertical ? 1 : 0}]])}]
  set distance_other [expr {abs([lindex $ring($other) [expr {$vertical ? 1 : 0}]] - [lindex $pad [expr {$vertical ? 1 : 0}]])}]

  # core-side supply pin of the pad on the given layer
  set pin {}
  foreach entry [[$inst findITerm [string tolower $net_name]] getGeometries] {
    lassign $entry layer rect
    if {[$layer getName] ne $pin_layer} {
      continue
    }
    set box [box_of $rect]
    set depth [dict get {W 2 E 0 S 3 N 1} $edge]
    if {$pin eq "" || ($edge in {W S} && [lindex $box $depth] > [lindex $pin $depth]) \
        || ($edge in {E N} && [lindex $box $depth] < [lindex $pin $depth])} {
      set pin $box
    }
  }

  # A strap that crosses the other ring leaves the ring's layer.
  if {$distance_own > $distance_other} {
    set strap_layer [expr {$ring_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
  } else {
    set strap_layer $pin_layer
  }

  # inward extent from the pin to the far side of the ring
  lassign $ring($net_name) rx0 ry0 rx1 ry1
  lassign $pin qx0 qy0 qx1 qy1
  switch $edge {
    W { set inner [list $qx0 $rx1] }
    E { set inner [list $rx0 $qx1] }
    S { set inner [list $qy0 $ry1] }
    N { set inner [list $ry0 $qy1] }
  }
  set across [expr {$vertical ? [list $qx0 $qx1] : [list $qy0 $qy1]}]

  # the pin's width less the other net's shapes on the strap layer
  set free [list $across]
  foreach swire [[$block findNet $other] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} {
        continue
      }
      lassign [box_of $wire] wx0 wy0 wx1 wy1
      if {$vertical} {
        set hit [expr {$wy1 > [lindex $inner 0] && $wy0 < [lindex $inner 1]}]
        set blocked [list [expr {$wx0 - $::strap_clearance}] [expr {$wx1 + $::strap_clearance}]]
      } else {
        set hit [expr {$wx1 > [lindex $inner 0] && $wx0 < [lindex $inner 1]}]
        set blocked [list [expr {$wy0 - $::strap_clearance}] [expr {$wy1 + $::strap_clearance}]]
      }
      if {!$hit} {
        continue
      }
      set next {}
      foreach interval $free {
        lassign $interval a b
        lassign $blocked c d
        if {$d <= $a || $c >= $b} {
          lappend next $interval
          continue
        }
        if {$c > $a} {
          lappend next [list $a $c]
        }
        if {$d < $b} {
          lappend next [list $d $b]
        }
      }
      set free $next
    }
  }
  set widest {}
  foreach interval $free {
    if {$widest eq "" || [lindex $interval 1] - [lindex $interval 0] > [lindex $widest 1] - [lindex $widest 0]} {
      set widest $interval
    }
  }
  if {$widest eq "" || [lindex $widest 1] - [lindex $widest 0] < $::strap_min_width} {
    error "no room for a strap from [$inst getName] to the $net_name ring"
  }

  if {$vertical} {
    set strap [list [lindex $widest 0] [lindex $inner 0] [lindex $widest 1] [lindex $inner 1]]
  } else {
    set strap [list [lindex $inner 0] [lindex $widest 0] [lindex $inner 1] [lindex $widest 1]]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$::tech findLayer $strap_layer] {*}$strap STRIPE
  if {$strap_layer ne $pin_layer} {
    top_via $swire [overlap $strap $pin]
  }
  if {$strap_layer ne $ring_layer} {
    top_via $swire [overlap $strap $ring($net_name)]
  }
  puts [format "strap %s %s edge %s on %s, %.1f um wide" [$inst getName] $net_name $edge $strap_layer \
    [ord::dbu_to_microns [expr {[lindex $widest 1] - [lindex $widest 0]}]]]
}

# The VDD pad brings its supply up to TopMetal2 on the core side; the VSS pad has it on TopMetal1 only.
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { connect_supply_pad $inst VDD TopMetal2 }
    sg13g2_IOPadVss { connect_supply_pad $inst VSS TopMetal1 }
  }
}

# CHECKS
check_supply_pins
foreach net {VDD VSS IOVDD IOVSS} {
  check_power_grid -net $net
}

write_db $pnr_dir/2_pdn.odb
