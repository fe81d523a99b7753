source [file join [file dirname [info script]] .. flow common.tcl]

set database [env_or ODB $pnr_dir/final.odb]
set limit_pct 10.0

if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
read_db $database

# AREAS
# repair_timing -hold names every buffer that it inserts hold<N>. Fill and decap cells (class CORE SPACER) are not
# standard-cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

if {$cell_count == 0} {
  puts "FAIL: $database holds no standard cell"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers %6d cells %10.1f um2" $hold_count $hold_area]
puts [format "all cells    %6d cells %10.1f um2" $cell_count $cell_area]
puts [format "hold buffer share %.2f%% of the standard-cell area, limit below %.0f%%" $share $limit_pct]
if {$share >= $limit_pct} {
  puts "HOLD BUFFERS FAIL"
  exit 1
}
puts "HOLD BUFFERS PASS"
