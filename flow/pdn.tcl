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
# Ring spacing by layer: TopMetal2 (north and south) and TopMetal1 (west and east). TopMetal2 lines wider than 5 um
# need 5 um beside them over a run of more than 50 um (TM2.bR), and the two 10 um rings run the width of the core;
# TopMetal1 has no such rule. The ring offset keeps the inner ring where it was, so the outer TopMetal2 ring lies
# 2 um nearer the pads than the outer TopMetal1 ring.
set ring_spacing {5.0 3.0}
set ring_offset 3.0
set stripe_width 10.0
set stripe_pitch 100.0
set rail_width 0.44

# The kit asks 5 um beside TopMetal2 lines wider than 5 um (TM2.bR), which the router does not know, so it laid
# signal wires 3.5 um from 10 um stripes. Each TopMetal2 stripe is drawn instead as two 5 um strips 2 um apart,
# with the same metal width.
set strip_width 5.0
set strip_gap 2.0

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
# The rails stop at the core edge: stacked vias down to them under the ring would close the channel along the
# west and east edges, which the pad wires beside the macro rows need.
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
  -offset [expr {$stripe_pitch / 4}] -extend_to_core_ring
foreach shift {0 1} {
  add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strip_width -pitch $stripe_pitch \
    -offset [expr {$stripe_pitch / 4 + $shift * ($strip_width + $strip_gap)}] -extend_to_core_ring
}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The SRAMs stand on end, so their Metal4 supply pins (VDD! by the pin edge, VDDARRAY! over the array, VSS!
# throughout) run across the column. Five TopMetal1 straps over each macro (VDD at 5, 85 and 165 um from its west
# edge, VSS between) cross them all, so one VDD strap lands within the 39 um of VDD! on either pin side, and meet
# the TopMetal2 stripes above. Each via stack leaves a Metal5 pad on the tracks that cross the macro, which is why
# the straps are no denser: at a 20 um pitch the placement's global route overflowed 5,963 times, at 40 um 4,595.
define_pdn_grid -name sram_grid -macro -cells $macro_masters -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer TopMetal1 -width 4.0 -pitch 80.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_grid -layers {TopMetal1 TopMetal2}

pdngen

# MACRO VIA STACKS ON ONE BAR IN FOUR
# Each SRAM has a VDD bar (VDD! and VDDARRAY! share it) and a VSS bar every 11.24 um, 2.81 um wide, so bars cover
# half the macro, and pdngen stacks vias from every bar up to each TopMetal1 strap it crosses. A Metal5 track that
# meets one of those stacks cannot cross the column, and run D's detailed route left 38 of its 40 markers on Metal5
# over the middle columns. Only the stacks on one bar in four of each net are kept (the two end bars of a net too),
# so a net keeps 17 to 18 bars on a bank SRAM and five to six on the counter SRAM. The SRAM's own grid joins its
# bars; the drop over each macro is read from sign-off's IR map of the final layout.
set bar_step [env_or MACRO_BAR_STEP 4]

proc via_layers {box} {
  if {[set via [$box getBlockVia]] ne "NULL"} {
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  set via [$box getTechVia]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc thin_macro_stacks {step} {
  set block [ord::get_db_block]
  set removed 0
  set kept 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_masters} {
      continue
    }
    set inst_box [$inst getBBox]
    foreach net_name {VDD VSS} {
      # Vias from Metal4 to Metal5 and Metal5 to TopMetal1 inside the macro, by the centre line of their bar.
      set by_bar [dict create]
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] || [via_layers $box] ni {{Metal4 Metal5} {Metal5 TopMetal1}}} {
            continue
          }
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$x < [$inst_box xMin] || $x > [$inst_box xMax] || $y < [$inst_box yMin] || $y > [$inst_box yMax]} {
            continue
          }
          # The bars run along the macro's short side: east to west on a macro stood on end.
          set upright [expr {[$inst_box getDY] > [$inst_box getDX]}]
          set key [expr {$upright ? $y : $x}]
          dict lappend by_bar $key $box
        }
      }
      set bars [lsort -integer [dict keys $by_bar]]
      set last [expr {[llength $bars] - 1}]
      if {$last < 0} {
        error "thin_macro_stacks: no via stacks to $net_name in [$inst getName]"
      }
      set index -1
      foreach key $bars {
        incr index
        if {$index % $step == 0 || $index == $last} {
          incr kept
          continue
        }
        foreach box [dict get $by_bar $key] {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "macro via stacks: $removed vias removed, $kept bars per macro and net kept in all"
}
thin_macro_stacks $bar_step

# PAD STRAPS
# pdngen joins pads to the ring only across the west and east edges, and there to every pad of the I/O ring.
# Each core supply pad instead gets one strap of its own from its core-side supply pin to its ring.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set strap_clearance [ord::microns_to_dbu 2.5]
set strap_min_width [ord::microns_to_dbu 10.0]
# The kit asks for slots in top metal wider than 30 um (Slt.c), which OpenROAD cannot draw, so a strap is split into
# fingers of at most 25 um. The 5 um gaps keep the spacing that TM2.bR asks beside wide lines.
set finger_max_width [ord::microns_to_dbu 25.0]
set finger_gap [ord::microns_to_dbu 5.0]
set manufacturing_grid [ord::microns_to_dbu 0.005]
set notch_space [ord::microns_to_dbu 2.0]                ;# TopMetal2 spacing, above TopMetal1's

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# TopVia2 array filling a TopMetal1 and TopMetal2 overlap, after viagen67: 0.9 um cuts at a 1.96 um pitch.
# pdngen has its own arrays where stripes end on the ring, on a cut grid of their own, and merged cuts of two arrays
# failed TV2.a and TV2.b. Its arrays within a cut spacing of the overlap are removed first: the stripe under them
# shares the strap's metal, so the strap's array carries its current.
proc top_via {swire area} {
  lassign $area x0 y0 x1 y1
  set cut 900
  set space 1060
  set enclosure 550
  foreach wire [[$swire getNet] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box xMax] <= $x0 - $space || [$box xMin] >= $x1 + $space \
          || [$box yMax] <= $y0 - $space || [$box yMin] >= $y1 + $space} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
        odb::dbSBox_destroy $box
      }
    }
  }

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
  set grid $::manufacturing_grid
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2 / $grid * $grid}] [expr {($y0 + $y1) / 2 / $grid * $grid}] STRIPE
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

  # fingers across the widest free interval
  lassign $widest low high
  set grid $::manufacturing_grid
  set count [expr {($high - $low + $::finger_gap + $::finger_max_width - 1) / ($::finger_max_width + $::finger_gap)}]
  set finger [expr {($high - $low - ($count - 1) * $::finger_gap) / $count / $grid * $grid}]
  set swire [odb::dbSWire_create $net ROUTED]
  set fingers {}
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$low + $index * ($finger + $::finger_gap)}]
    lappend fingers [list $start [expr {$start + $finger}]]
    if {$vertical} {
      set strap [list $start [lindex $inner 0] [expr {$start + $finger}] [lindex $inner 1]]
    } else {
      set strap [list [lindex $inner 0] $start [lindex $inner 1] [expr {$start + $finger}]]
    }
    odb::dbSBox_create $swire [$::tech findLayer $strap_layer] {*}$strap STRIPE
    if {$strap_layer ne $pin_layer} {
      top_via $swire [overlap $strap $pin]
    }
    if {$strap_layer ne $ring_layer} {
      top_via $swire [overlap $strap $ring($net_name)]
    }
  }

  # A stripe of the same net that ends closer to a finger than the layer's spacing leaves a notch, which is filled.
  set patches {}
  foreach wire [$net getSWires] {
    if {$wire eq $swire} {
      continue
    }
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
        continue
      }
      lassign [box_of $box] wx0 wy0 wx1 wy1
      if {$vertical} {
        lassign [list $wx0 $wx1 $wy0 $wy1] across0 across1 along0 along1
      } else {
        lassign [list $wy0 $wy1 $wx0 $wx1] across0 across1 along0 along1
      }
      set from [expr {max($along0, [lindex $inner 0])}]
      set to [expr {min($along1, [lindex $inner 1])}]
      if {$to <= $from} {
        continue
      }
      foreach range $fingers {
        lassign $range a b
        if {$across1 < $a && $a - $across1 < $::notch_space} {
          lappend patches [list $across1 $a $from $to]
        }
        if {$across0 > $b && $across0 - $b < $::notch_space} {
          lappend patches [list $b $across0 $from $to]
        }
      }
    }
  }
  foreach patch $patches {
    lassign $patch a b from to
    if {$vertical} {
      odb::dbSBox_create $swire [$::tech findLayer $strap_layer] $a $from $b $to STRIPE
    } else {
      odb::dbSBox_create $swire [$::tech findLayer $strap_layer] $from $a $to $b STRIPE
    }
  }
  puts [format "strap %s %s edge %s on %s, %d fingers of %.1f um, %d notches filled" [$inst getName] $net_name \
    $edge $strap_layer $count [ord::dbu_to_microns $finger] [llength $patches]]
}

# The VDD pad brings its supply up to TopMetal2 on the core side; the VSS pad has it on TopMetal1 only.
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { connect_supply_pad $inst VDD TopMetal2 }
    sg13g2_IOPadVss { connect_supply_pad $inst VSS TopMetal1 }
  }
}

# The router would also run signal wires 3.5 um beside the 10 um TopMetal2 ring (TM2.bR). A 3 um routing blockage
# along each side keeps them 5 um away with the router's 2 um spacing. It is drawn after the straps because pdngen
# would cut its own shapes round it.
set keepout [ord::microns_to_dbu 3.0]
set top_metal2 [$tech findLayer TopMetal2]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "RING" || [$wire getTechLayer] ne $top_metal2} {
        continue
      }
      lassign [box_of $wire] x0 y0 x1 y1
      if {$x1 - $x0 > $y1 - $y0} {
        odb::dbObstruction_create $block $top_metal2 $x0 [expr {$y0 - $keepout}] $x1 $y0
        odb::dbObstruction_create $block $top_metal2 $x0 $y1 $x1 [expr {$y1 + $keepout}]
      } else {
        odb::dbObstruction_create $block $top_metal2 [expr {$x0 - $keepout}] $y0 $x0 $y1
        odb::dbObstruction_create $block $top_metal2 $x1 $y0 [expr {$x1 + $keepout}] $y1
      }
    }
  }
}

# CHECKS
check_supply_pins
foreach net {VDD VSS IOVDD IOVSS} {
  check_power_grid -net $net
}

write_db $pnr_dir/2_pdn.odb
