source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow spare_plan.tcl]

set database [env_or ODB $pnr_dir/final.odb]
set island_spread 50.0   ;# um from the planned centre to any cell of the island

proc fail {message} {
  puts "SPARE REACH FAIL: $message"
  exit 1
}

if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
set block [ord::get_db_block]

# ISLANDS AGAINST THE PLAN
set failures [spare_problems]
set islands [spare_islands]
set found [spare_cells]
if {[llength $islands] == 0} {
  fail "the rule gives no island on the rows of $database"
}
puts [format "%-9s %18s %18s %6s %8s" island "plan (um)" "cells' centre (um)" cells "spread"]
foreach island $islands {
  lassign $island name plan_x plan_y
  if {![dict exists $found $name]} {
    puts [format "%-9s %8.1f %8.1f %18s %6d" $name [microns $plan_x] [microns $plan_y] missing 0]
    continue
  }
  set cells [dict get $found $name]
  set sum_x 0
  set sum_y 0
  set spread 0
  foreach cell $cells {
    set box [[lindex $cell 2] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sum_x $x
    incr sum_y $y
    set spread [expr {max($spread, abs($x - $plan_x) + abs($y - $plan_y))}]
  }
  puts [format "%-9s %8.1f %8.1f %8.1f %8.1f %6d %7.1f" $name [microns $plan_x] [microns $plan_y] \
    [microns [expr {$sum_x / [llength $cells]}]] [microns [expr {$sum_y / [llength $cells]}]] [llength $cells] \
    [microns $spread]]
  if {[microns $spread] > $island_spread} {
    lappend failures [format "%s has a cell %.1f um from its planned centre (limit %.0f um)" $name [microns $spread] \
      $island_spread]
  }
}

set logic [spare_logic_cells]
if {[llength $logic] == 0} {
  fail "$database holds no placed logic cell"
}

puts ""
puts [format "%-6s %-16s %7s %10s  %s" type master islands "reach (um)" "farthest logic cell"]
foreach {type master pins} $spare_mix {
  lassign [spare_reach $logic $type] worst inst count
  if {$worst eq ""} {
    lappend failures "no spare $type in the block"
    puts [format "%-6s %-16s %7d %10s" $type $master 0 none]
    continue
  }
  set box [$inst getBBox]
  puts [format "%-6s %-16s %7d %10.1f  %s at (%.1f, %.1f)" $type $master $count [microns $worst] [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]]]
  if {[microns $worst] > $spare_reach_limit} {
    lappend failures [format "spare %s reaches %.1f um, over the %.0f um of the plan" $type [microns $worst] \
      $spare_reach_limit]
  }
}
puts [format "\n%d logic cells, %d islands planned, reach limit %.0f um" [expr {[llength $logic] / 3}] \
  [llength $islands] $spare_reach_limit]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "SPARE REACH FAIL"
  exit 1
}
puts "SPARE REACH PASS"
