source [file join [file dirname [info script]] .. flow common.tcl]

set database [env_or ODB $pnr_dir/3_place.odb]
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# HALF-PERIMETER WIRE LENGTH OF THE NETS ON MACRO SIGNAL PINS
set lengths {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set x0 {}
    foreach other [$net getITerms] {
      set box [[$other getInst] getBBox]
      lassign [$other getAvgXY] found x y
      if {!$found} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {$x0 eq ""} {
        lassign [list $x $y $x $y] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
    lappend lengths [expr {[microns [expr {$x1 - $x0 + $y1 - $y0}]]}]
  }
}
if {[llength $lengths] == 0} {
  puts "FAIL: no macro signal nets in $database"
  exit 1
}
set sorted [lsort -real $lengths]
set total [tcl::mathop::+ {*}$lengths]
puts [format "macro pin nets %d, total %.0f um, mean %.0f um, median %.0f um, 95th percentile %.0f um, longest %.0f um" \
  [llength $lengths] $total [expr {$total / [llength $lengths]}] [lindex $sorted [expr {[llength $sorted] / 2}]] \
  [lindex $sorted [expr {int(0.95 * [llength $sorted])}]] [lindex $sorted end]]
