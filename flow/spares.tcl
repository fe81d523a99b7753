source [file dirname [info script]]/spare_plan.tcl

# SPARE CELLS
# Islands of spare gates and a flip-flop for a later metal-only ECO, added after global placement so that the
# detailed placement below legalizes them with the logic. The flip-flops run on the ungated core clock and stay out
# of the scan chains. The tree builder stops on a held register (ODB-0370), so they are left free.
set block [ord::get_db_block]
set core_clock_net NULL
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set core_clock_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
set row_height [ord::microns_to_dbu 3.78]
set site [ord::microns_to_dbu 0.48]
set island_width [ord::microns_to_dbu 24.0]

set islands [spare_islands]
puts [format "spare islands: %d, tiles of at most %.0f x %.0f um over the rows" [llength $islands] \
  $spare_tile_width $spare_tile_height]

set spare_insts {}
foreach island $islands {
  lassign $island name x y region
  puts [format "spare island %s at (%.2f, %.2f) um in rows (%s) um" $name [microns $x] [microns $y] $region]

  # Cells and ties in three rows centred on the island, the flip-flop first
  set cells {}
  foreach {type master pins} [concat [lrange $spare_mix end-2 end] [lrange $spare_mix 0 end-3]] {
    lappend cells [list ${name}_$type $master]
  }
  foreach tie [spare_ties $name] {
    lassign $tie tie_name level
    lappend cells [list $tie_name [dict get $spare_tie_masters $level]]
  }
  set tier -1
  set cursor [expr {$x - $island_width / 2}]
  foreach cell $cells {
    lassign $cell cell_name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$cursor + [$master getWidth] > $x + $island_width / 2} {
      incr tier
      set cursor [expr {$x - $island_width / 2}]
    }
    set inst [odb::dbInst_create $block $master $cell_name]
    $inst setLocation $cursor [expr {$y + $tier * $row_height}]
    $inst setPlacementStatus PLACED
    lappend spare_insts $inst
    set cursor [expr {$cursor + [$master getWidth] + 2 * $site}]
  }

  foreach tie [spare_ties $name] {
    lassign $tie tie_name level pins
    set net [odb::dbNet_create $block ${tie_name}_net]
    [[$block findInst $tie_name] findITerm [dict get $spare_tie_pins $level]] connect $net
    foreach pin $pins {
      lassign $pin cell_name pin_name
      [[$block findInst $cell_name] findITerm $pin_name] connect $net
    }
  }
  [[$block findInst ${name}_flop] findITerm CLK] connect $core_clock_net
}

# global_connect passes over held cells, so the supplies are joined before the gates and ties are held.
global_connect
foreach inst $spare_insts {
  if {![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set spare_area 0.0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "spare cells: %d in %d islands, %.0f um2" [llength $spare_insts] [llength $islands] $spare_area]
