source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

# ANTENNA REPAIR AFTER DETAILED ROUTING
# The route stage repairs antennas on the global route, but the detailed routes differ: in the first release run of
# that stage 103 nets were over the ratio after detailed routing. This stage loads the routed database, puts diodes
# where the fill is taken out, and lets the router mend the changed nets. It runs in a session of its own: run in the
# route stage's session, after the first detailed route, the repair's incremental global route marked the guides
# congested and the second detailed route stopped with DRT-0352. On the first release run's routed database, this
# script's steps put in 162 diodes and left 5 nets over the ratio and 2 router markers, in 8 minutes.
read_scene_libraries
read_db $pnr_dir/5_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
routing_settings

set report [open $pnr_dir/5_antenna.rpt w]
set before [check_antennas]
puts $report [format "antenna violations before  %d nets" $before]

proc count_masters {name} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      incr count
    }
  }
  return $count
}
set diodes_before [count_masters sg13g2_antennanp]

if {$before > 0} {
  # The clock nets are held as built, but a diode only adds a pin, so their hold is lifted for the repair.
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend held_nets $net
      $net setDoNotTouch 0
    }
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  check_placement
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  file delete -force $pnr_dir/5_antenna_droute.log
  tee -file $pnr_dir/5_antenna_droute.log [list detailed_route -output_drc $pnr_dir/5_antenna_drc.rpt -verbose 1 \
    -droute_end_iter [env_or DROUTE_END_ITER 10]]
}
puts $report [format "diodes added               %d" [expr {[count_masters sg13g2_antennanp] - $diodes_before}]]

write_db $pnr_dir/5_antenna.odb

set markers "none reported"
if {[file exists $pnr_dir/5_antenna_drc.rpt]} {
  set file [open $pnr_dir/5_antenna_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts $report [format "antenna violations after   %d nets" [check_antennas -report_file $pnr_dir/5_antenna_antenna.rpt]]
puts $report "detailed route DRC markers $markers"
close $report
puts [exec cat $pnr_dir/5_antenna.rpt]
