source [file join [file dirname [info script]] .. flow common.tcl]

set database [env_or ODB $pnr_dir/3_place.odb]
set target_pct 53.0
set tolerance_pct 1.0

if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# AREAS
# Cells and macros inside the core, without fill and decap cells (class CORE SPACER), as the placer left them.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  } else {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}

if {$core_area <= 0.0} {
  puts "FAIL: $database has no core area"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core area   %12.0f um2" $core_area]
puts [format "cell area   %12.0f um2" $cell_area]
puts [format "macro area  %12.0f um2" $macro_area]
puts [format "utilization %11.2f %%   specification %.0f%% +- %.1f" $utilization $target_pct $tolerance_pct]
if {$unplaced > 0} {
  puts "FAIL: $unplaced cells or macros are not placed"
  puts "UTILIZATION FAIL"
  exit 1
}
if {abs($utilization - $target_pct) > $tolerance_pct} {
  puts [format "FAIL: utilization is %+.2f points from the specification's %.0f%%" [expr {$utilization - $target_pct}] $target_pct]
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"
