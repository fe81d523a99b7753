source [file join [file dirname [info script]] .. flow common.tcl]

set database [env_or CHECK_ODB $pnr_dir/3_place.odb]
set utilization_range {48.0 54.0}     ;# placed: the final band less the tree's, repairs' and hold buffers' growth
set halo 20.0
set flush_tolerance 1.0
set band_minimum 250.0                  ;# logic in front of every pin edge
set aspect_range {1.43 1.58}            ;# die height over width
set die_area_limit 8150000.0
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "ok:   $message"
}

if {![file exists $database]} {
  fail "no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

proc box {object} {
  set b [$object getBBox]
  return [list [microns [$b xMin]] [microns [$b yMin]] [microns [$b xMax]] [microns [$b yMax]]]
}

# OUTLINE
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_height / $die_width}]
set message [format "die %.0f x %.0f um, height %.3f times the width, %.0f um2" $die_width $die_height $aspect \
  [expr {$die_width * $die_height}]]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fail "$message, outside [lindex $aspect_range 0] to [lindex $aspect_range 1]"
} elseif {$die_width * $die_height > $die_area_limit} {
  fail "$message, over $die_area_limit um2"
} else {
  pass $message
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $utilization_range utilization_low utilization_high
set message [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), placed band %.1f to %.1f%%" \
  $utilization $cell_area $macro_area $core_area $utilization_low $utilization_high]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  fail $message
} else {
  pass $message
}

# MACRO ROWS AND ORIENTATION
# Side of the placed instance along which all its signal pins lie.
proc facing {inst} {
  lassign [box $inst] x0 y0 x1 y1
  set sides {S N W E}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box $iterm] px0 py0 px1 py1
    set keep {}
    foreach side $sides {
      switch $side {
        S { set near [expr {$py1 - $y0 <= 1.0}] }
        N { set near [expr {$y1 - $py0 <= 1.0}] }
        W { set near [expr {$px1 - $x0 <= 1.0}] }
        E { set near [expr {$x1 - $px0 <= 1.0}] }
      }
      if {$near} {
        lappend keep $side
      }
    }
    set sides $keep
  }
  return [expr {[llength $sides] == 1 ? $sides : "none"}]
}

# Columns from west to east, each listed from north to south, and the side its pins face.
set columns {
  {E {u_bank_a0 u_bank_a1 u_cnt_ram u_bank_a2}}
  {W {u_bank_a3 u_bank_b0 u_bank_b1}}
  {E {u_bank_b2 u_bank_b3 u_line0}}
  {W {u_line1 u_line2 u_line3}}
}
set macros {}
set column_box {}
foreach column $columns {
  lassign $column side units
  set previous_bottom {}
  set x0 {}
  foreach unit $units {
    set master [expr {$unit eq "u_cnt_ram" ? $count_master : $bank_master}]
    if {[catch {find_macro $master $unit} inst]} {
      fail $inst
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    lassign [box $inst] bx0 by0 bx1 by1
    set actual [facing $inst]
    if {$actual ne $side} {
      fail "$name pins face $actual, expected $side ([$inst getOrient])"
    } else {
      pass "$name [$inst getOrient], pins face $side"
    }
    if {$x0 eq ""} {
      set x0 $bx0
      set x1 $bx1
    } elseif {abs($bx0 - $x0) > 0.01} {
      fail "$name is not in line with its column"
    }
    if {$by0 < $core_y0 - 0.01 || $by1 > $core_y1 + 0.01} {
      fail "$name lies outside the core"
    }
    if {$previous_bottom ne "" && $by1 > $previous_bottom} {
      fail "$name is not south of the macro before it in its column"
    }
    set previous_bottom $by0
  }
  if {$x0 ne ""} {
    lappend column_box [list $x0 $x1 $side]
  }
}
if {[llength $column_box] == 4} {
  lassign [lindex $column_box 0] west_x0
  lassign [lindex $column_box 3] east_x0 east_x1
  if {abs($west_x0 - $core_x0 - $halo) > $flush_tolerance} {
    fail "the west column is [format %.2f [expr {$west_x0 - $core_x0}]] um from the west core edge, expected $halo"
  }
  if {abs($core_x1 - $east_x1 - $halo) > $flush_tolerance} {
    fail "the east column is [format %.2f [expr {$core_x1 - $east_x1}]] um from the east core edge, expected $halo"
  }
  lassign [lindex $column_box 1] left_x0 left_x1
  lassign [lindex $column_box 2] right_x0 right_x1
  if {$right_x0 - $left_x1 > 2 * $halo} {
    fail "the middle columns are [format %.1f [expr {$right_x0 - $left_x1}]] um apart, not back to back"
  }
  foreach {low high} [list [lindex $column_box 0 1] $left_x0 $right_x1 $east_x0] {
    if {$high - $low < $band_minimum} {
      fail "a logic band is [format %.1f [expr {$high - $low}]] um wide, under $band_minimum"
    }
  }
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 13} {
  fail "$macro_count macros, expected 13"
}

# HALOS AND SOFT BLOCKAGES
proc near {a b distance} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set epsilon 0.01
  return [expr {$ax0 < $bx1 + $distance - $epsilon && $ax1 > $bx0 - $distance + $epsilon \
    && $ay0 < $by1 + $distance - $epsilon && $ay1 > $by0 - $distance + $epsilon}]
}

set halo_violations 0
foreach inst $macros {
  set macro [box $inst]
  foreach row [$block getRows] {
    if {[near [box $row] $macro $halo]} {
      incr halo_violations
      fail "row [$row getName] lies within $halo um of [$inst getName]"
      break
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isCore] && [$cell isPlaced] && [near [box $cell] $macro $halo]} {
      incr halo_violations
      fail "[$cell getName] lies within $halo um of [$inst getName]"
      break
    }
  }

  # a soft blockage along the pin edge, just beyond the halo, over at least 90% of the edge
  lassign $macro x0 y0 x1 y1
  set side [facing $inst]
  set covered 0.0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    lassign [box $blockage] bx0 by0 bx1 by1
    switch $side {
      S { set beside [expr {abs($by1 - ($y0 - $halo)) < 1.0}] }
      N { set beside [expr {abs($by0 - ($y1 + $halo)) < 1.0}] }
      W { set beside [expr {abs($bx1 - ($x0 - $halo)) < 1.0}] }
      E { set beside [expr {abs($bx0 - ($x1 + $halo)) < 1.0}] }
      default { set beside 0 }
    }
    if {$beside && $side in {S N}} {
      set covered [expr {$covered + max(0.0, min($bx1, $x1) - max($bx0, $x0))}]
    } elseif {$beside} {
      set covered [expr {$covered + max(0.0, min($by1, $y1) - max($by0, $y0))}]
    }
  }
  set edge [expr {$side in {S N} ? $x1 - $x0 : $y1 - $y0}]
  if {$covered < 0.9 * $edge} {
    fail "[$inst getName] has no soft blockage along its pin edge"
  }
}
if {$halo_violations == 0} {
  pass "no rows or cells within $halo um of a macro, soft blockages along every pin edge"
}

# PADS
# Edge and order of every pad, read from the placement, against the settings.
set supply_names {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
foreach edge {west east north south} {
  set placed($edge) {}
}
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "COVER"} {
    lappend bond_pads [box $inst]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  if {[dict exists $supply_names [$master getName]]} {
    set name [dict get $supply_names [$master getName]]
  } else {
    set name ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
        foreach bterm [[$iterm getNet] getBTerms] {
          set name [$bterm getName]
        }
      }
    }
    if {$name eq ""} {
      fail "pad [$inst getName] reaches no port"
      continue
    }
  }
  lassign [box $inst] x0 y0 x1 y1
  set distances [list west $x0 east [expr {$die_x1 - $x1}] south $y0 north [expr {$die_y1 - $y1}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set position [expr {$edge in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
  lappend placed($edge) [list $position $name]
  foreach word {west east north south} {
    if {[string match *_${word}* [$inst getName]] && $word ne $edge} {
      fail "pad [$inst getName] is on the $edge edge"
    }
  }

  # The bond pad lies on the die side of its cell, so the cell's core pins face the core.
  set outside 0
  foreach bond $bond_pads {
    lassign $bond bx0 by0 bx1 by1
    switch $edge {
      west  { set hit [expr {$bx1 <= $x0 + 0.01 && $by0 >= $y0 && $by1 <= $y1}] }
      east  { set hit [expr {$bx0 >= $x1 - 0.01 && $by0 >= $y0 && $by1 <= $y1}] }
      south { set hit [expr {$by1 <= $y0 + 0.01 && $bx0 >= $x0 && $bx1 <= $x1}] }
      north { set hit [expr {$by0 >= $y1 - 0.01 && $bx0 >= $x0 && $bx1 <= $x1}] }
    }
    if {$hit} {
      set outside 1
      break
    }
  }
  if {!$outside} {
    fail "pad [$inst getName] ($name) has no bond pad on its die side"
  }
}

set pad_failures $failures
dict for {edge expected} $pad_order {
  set actual {}
  foreach entry [lsort -real -index 0 $placed($edge)] {
    lappend actual [lindex $entry 1]
  }
  if {[lrange $actual 0 end] ne [lrange $expected 0 end]} {
    fail "$edge pads are {$actual}, settings say {[lrange $expected 0 end]}"
  }
}

# The settings themselves against the plan's pad rules.
set edge_rules {
  west  {count 17 VDD 1 VSS 1 IOVDD 1 IOVSS 1 ports {in_clk in_data* in_valid in_sop in_eop in_hold}}
  east  {count 27 VDD 1 VSS 1 IOVDD 2 IOVSS 2 ports {vid_clk vid_data*}}
  north {count 13 VDD 2 VSS 2 IOVDD 1 IOVSS 1 ports {core_clk spi_* rst_core_n irq}}
  south {count 11 VDD 2 VSS 2 IOVDD 1 IOVSS 1 ports {vid_refclk rst_in_n rst_vid_n test_mode scan_en}}
}
set port_count 0
dict for {edge rules} $edge_rules {
  set names [dict get $pad_order $edge]
  if {[llength $names] != [dict get $rules count]} {
    fail "$edge edge has [llength $names] pads, the plan [dict get $rules count]"
  }
  foreach supply {VDD VSS IOVDD IOVSS} {
    set count [llength [lsearch -all -exact $names $supply]]
    if {$count != [dict get $rules $supply]} {
      fail "$edge edge has $count $supply pads, the plan [dict get $rules $supply]"
    }
  }
  foreach name $names {
    if {$name in {VDD VSS IOVDD IOVSS}} {
      continue
    }
    incr port_count
    set allowed 0
    foreach pattern [dict get $rules ports] {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      fail "$name is on the $edge edge"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact [concat {*}[dict values $pad_order]] [$bterm getName]] < 0} {
    fail "port [$bterm getName] has no place in the pad order"
  }
}
set north [dict get $pad_order north]
if {[lsearch -exact $north core_clk] != ([llength $north] - 1) / 2} {
  fail "core_clk is not at the centre of the north edge"
}
set east [dict get $pad_order east]
set clock [lsearch -exact $east vid_clk]
set below [llength [lsearch -all [lrange $east 0 [expr {$clock - 1}]] vid_data*]]
set above [llength [lsearch -all [lrange $east [expr {$clock + 1}] end] vid_data*]]
if {$below != $above} {
  fail "vid_clk has $below data pads south of it and $above north"
}
set south [dict get $pad_order south]
if {[lsearch -exact $south vid_refclk] < [llength $south] / 2} {
  fail "vid_refclk is not in the east half of the south edge"
}
if {[llength $placed(west)] > 0} {
  set positions {}
  foreach entry $placed(west) {
    lappend positions [lindex $entry 0]
  }
  set centre [expr {([tcl::mathfunc::min {*}$positions] + [tcl::mathfunc::max {*}$positions]) / 2}]
  set middle [expr {($core_y0 + $core_y1) / 2}]
  if {abs($centre - $middle) > [dict get $pad_pitch west]} {
    fail "the ingress pads are centred [format %.0f [expr {$centre - $middle}]] um off the core's middle"
  }
}
if {$port_count != 46} {
  fail "$port_count signal pads in the settings, the plan 46"
}
if {$failures == $pad_failures} {
  pass "68 pads on their edges in the set order, core pins inward, as the plan's pad rules require"
}

# ROUTING LAYERS
# The SRAMs may block Metal1 to Metal4 only, so that Metal5, TopMetal1 and TopMetal2 can cross them.
foreach master_name $macro_masters {
  set master [[ord::get_db] findMaster $master_name]
  set blocked {}
  foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {[[$obstruction getTechLayer] getType] eq "ROUTING" && $layer ni $blocked} {
      lappend blocked $layer
    }
  }
  foreach layer $blocked {
    if {$layer ni {Metal1 Metal2 Metal3 Metal4}} {
      fail "$master_name blocks $layer"
    }
  }
}

set routing_levels {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set routing_levels [$layer getName] [$layer getRoutingLevel]
  }
}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] bottom_layer top_layer
  if {![dict exists $routing_levels $bottom_layer] || ![dict exists $routing_levels $top_layer]} {
    fail "$kind layers $range are not routing layers"
    continue
  }
  if {[dict get $routing_levels $bottom_layer] < [dict get $routing_levels Metal2]} {
    fail "$kind routing starts on $bottom_layer, below Metal2 where the rails lie"
  }
  if {[dict get $routing_levels $top_layer] > [dict get $routing_levels TopMetal2]} {
    fail "$kind routing reaches $top_layer"
  }
}
lassign [split $signal_layers -] bottom_layer top_layer
dict for {layer level} $routing_levels {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid eq "NULL"} {
    if {$level >= [dict get $routing_levels $bottom_layer] && $level <= [dict get $routing_levels $top_layer]} {
      fail "no tracks on $layer"
    }
    continue
  }
  set pitches [expr {[dict exists $routing_tracks $layer] ? [dict get $routing_tracks $layer] \
    : [dict get $track_pitches $layer]}]
  lassign $pitches x_pitch y_pitch
  foreach {getter pitch} [list getGridPatternX $x_pitch getGridPatternY $y_pitch] {
    for {set index 0} {$index < [$grid getNumGridPatterns[string index $getter end]]} {incr index} {
      set pattern [$grid $getter $index]
      if {abs([microns [lindex $pattern 2]] - $pitch) > 0.001} {
        fail "$layer tracks at [microns [lindex $pattern 2]] um, settings say $pitch um"
      }
    }
  }
}
set top_level [dict get $routing_levels $top_layer]
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires signal nets are routed above $top_layer"
}
pass "signal layers $signal_layers, clock layers $clock_layers, tracks as set"

# RESULT
if {$failures > 0} {
  puts "floorplan check: $failures failures in $database"
  exit 1
}
puts "floorplan check: passed on $database"
