# SPARE ISLANDS
# The rows are cut into columns at every row end, and each column's rows into runs without a gap: the two logic
# bands, the spine and east-edge parts of both band gaps, and the strips in the west column's gaps. Each run is cut
# into the fewest equal tiles no wider than 440 um and no taller than 280 um, and an island stands at the centre of
# each tile. The tiles put every point of the rows within 348 um (Manhattan) of an island's centre, and the cells
# of an island lie up to about 30 um from it once legalized, so a logic cell reaches every spare type within 380 um.
set spare_tile_width 440.0
set spare_tile_height 280.0
set spare_reach_limit 380.0

# Cells of an island and the level that holds each input. Every input sits at its non-controlling level, so that an
# ECO which uses fewer inputs than a gate has leaves the rest tied.
set spare_mix {
  inv   sg13g2_inv_1    {A lo}
  buf   sg13g2_buf_1    {A lo}
  nand2 sg13g2_nand2_1  {A hi B hi}
  nor2  sg13g2_nor2_1   {A lo B lo}
  and2  sg13g2_and2_1   {A hi B hi}
  or2   sg13g2_or2_1    {A lo B lo}
  xor2  sg13g2_xor2_1   {A lo B lo}
  mux2  sg13g2_mux2_1   {A0 lo A1 lo S lo}
  a21oi sg13g2_a21oi_1  {A1 hi A2 hi B1 lo}
  o21ai sg13g2_o21ai_1  {A1 lo A2 lo B1 hi}
  flop  sg13g2_dfrbpq_1 {D lo RESET_B hi}
}
set spare_tie_masters {hi sg13g2_tiehi lo sg13g2_tielo}
set spare_tie_pins {hi L_HI lo L_LO}
set spare_tie_fanout 8   ;# the kit's default_max_fanout

# Tie cells of an island: name, level and the cell pins that each one holds, at most eight each.
proc spare_ties {island} {
  set loads {hi {} lo {}}
  foreach {type master pins} $::spare_mix {
    foreach {pin level} $pins {
      dict lappend loads $level [list ${island}_$type $pin]
    }
  }
  set ties {}
  foreach level {hi lo} {
    set pins [dict get $loads $level]
    for {set first 0; set index 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout; incr index} {
      lappend ties [list ${island}_tie${level}$index $level \
        [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]]]
    }
  }
  return $ties
}

# Islands of the current block as {name x y region}, in database units, west to east and south to north.
proc spare_islands {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu 0.48]
  set row_height [ord::microns_to_dbu 3.78]
  set rows {}
  set edges {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend edges [$box xMin] [$box xMax]
  }
  set edges [lsort -integer -unique $edges]

  set centres {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set runs {}
    foreach span [lsort -integer -unique -index 0 $spans] {
      lassign $span low high
      if {[llength $runs] && $low <= [lindex $runs end 1]} {
        lset runs end 1 [expr {max($high, [lindex $runs end 1])}]
      } else {
        lappend runs $span
      }
    }
    foreach run $runs {
      lassign $run bottom top
      set width [expr {$right - $left}]
      set height [expr {$top - $bottom}]
      set columns [expr {int(ceil(double($width) / [ord::microns_to_dbu $::spare_tile_width]))}]
      set tiers [expr {int(ceil(double($height) / [ord::microns_to_dbu $::spare_tile_height]))}]
      set region [format "%.2f %.2f %.2f %.2f" [microns $left] [microns $bottom] [microns $right] [microns $top]]
      for {set column 0} {$column < $columns} {incr column} {
        for {set tier 0} {$tier < $tiers} {incr tier} {
          set x [expr {$left + (2 * $column + 1) * $width / (2 * $columns)}]
          set y [expr {$bottom + (2 * $tier + 1) * $height / (2 * $tiers)}]
          set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
          set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
          lappend centres [list $x $y $region]
        }
      }
    }
  }

  set islands {}
  set index 0
  foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
    lappend islands [list [format spare_%02d $index] {*}$centre]
    incr index
  }
  return $islands
}

# Spare cells of the block by island, each as {type master instance}; the type is the part after the island's name.
proc spare_cells {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> island type]} {
      dict lappend found $island [list $type [[$inst getMaster] getName] $inst]
    }
  }
  return $found
}

# Differences between the block's spare cells and the plan: missing, extra or resized cells, gates without
# dont_touch, flip-flops with it, inputs not on their tie.
proc spare_problems {} {
  set problems {}
  set found [spare_cells]
  set planned {}
  foreach island [spare_islands] {
    set name [lindex $island 0]
    lappend planned $name
    set cells [expr {[dict exists $found $name] ? [dict get $found $name] : {}}]
    set present [dict create]
    foreach cell $cells {
      dict set present [lindex $cell 0] $cell
    }
    set expected {}
    foreach {type master pins} $::spare_mix {
      lappend expected $type $master
    }
    foreach tie [spare_ties $name] {
      lassign $tie tie_name level
      lappend expected [string range $tie_name [string length ${name}_] end] [dict get $::spare_tie_masters $level]
    }
    foreach {type master} $expected {
      if {![dict exists $present $type]} {
        lappend problems "$name has no $type"
        continue
      }
      lassign [dict get $present $type] -> found_master inst
      if {$found_master ne $master} {
        lappend problems "[$inst getName] is $found_master, planned $master"
      }
      if {$type eq "flop" && [$inst isDoNotTouch]} {
        lappend problems "[$inst getName] is dont_touch"
      } elseif {$type ne "flop" && ![$inst isDoNotTouch]} {
        lappend problems "[$inst getName] is not dont_touch"
      }
      if {![$inst isPlaced]} {
        lappend problems "[$inst getName] is not placed"
      }
    }
    foreach type [dict keys $present] {
      if {$type ni [dict keys $expected]} {
        lappend problems "${name}_$type is not in the plan"
      }
    }
    foreach tie [spare_ties $name] {
      lassign $tie tie_name level pins
      set tie_inst [[ord::get_db_block] findInst $tie_name]
      if {$tie_inst eq "NULL"} {
        continue
      }
      set net [[$tie_inst findITerm [dict get $::spare_tie_pins $level]] getNet]
      foreach pin $pins {
        lassign $pin cell_name pin_name
        set cell [[ord::get_db_block] findInst $cell_name]
        if {$cell ne "NULL" && ($net eq "NULL" || [[$cell findITerm $pin_name] getNet] ne $net)} {
          lappend problems "$cell_name/$pin_name is not on $tie_name"
        }
      }
    }
  }
  foreach name [dict keys $found] {
    if {$name ni $planned} {
      lappend problems "$name is not an island of the plan"
    }
  }
  return $problems
}

# REACH
# Logic cells are the placed standard cells other than spares, fill, decap and antenna diodes, each as x, y and
# instance in a flat list.
proc spare_logic_cells {} {
  set logic {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL} || ![$inst isPlaced]
        || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend logic [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
  }
  return $logic
}

# Largest Manhattan distance from a logic cell to the nearest spare of a type, as {distance cell islands}; the
# distance is empty where the block has no spare of the type.
proc spare_reach {logic type} {
  set points {}
  dict for {island cells} [spare_cells] {
    foreach cell $cells {
      if {[lindex $cell 0] eq $type} {
        set box [[lindex $cell 2] getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {![llength $points]} {
    return [list "" "" 0]
  }
  set worst -1
  set worst_inst ""
  foreach {x y inst} $logic {
    set nearest inf
    foreach {px py} $points {
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_inst $inst
    }
  }
  return [list $worst $worst_inst [expr {[llength $points] / 2}]]
}
