source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

# CORNERS, MODES AND CONSTRAINTS
read_scene_libraries
read_db $pnr_dir/4_cts.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
define_timing_scenes {func_slow func_fast capture_fast shift_fast}
routing_settings
estimate_parasitics -placement
read_timing_constraints
check_shift_clocks shift_fast

# GLOBAL ROUTE
proc route_globally {args} {
  global pnr_dir
  tee -file $pnr_dir/5_route_groute.log -append \
    [list global_route -allow_congestion -congestion_report_file $pnr_dir/5_route_congestion.rpt {*}$args]
}

# Total overflow of the last congestion table in the log.
proc overflow {} {
  set file [open $::pnr_dir/5_route_groute.log]
  set total ""
  foreach line [split [read $file] \n] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total
  }
  close $file
  return $total
}

# Overflow of the congestion report, summed in squares of 200 um; north is at the top.
proc congestion_map {} {
  global pnr_dir
  set step 200.0
  set die [[ord::get_db_block] getDieArea]
  set columns [expr {int(ceil([microns [$die xMax]] / $step))}]
  set rows [expr {int(ceil([microns [$die yMax]] / $step))}]
  set file [open $pnr_dir/5_route_congestion.rpt]
  set overflow 0
  foreach line [split [read $file] \n] {
    regexp {overflow:(\d+)} $line -> overflow
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
      set cell [expr {int($x / $step)}],[expr {int($y / $step)}]
      dict incr map $cell $overflow
    }
  }
  close $file
  set lines [list "overflow per ${step} um square, north at the top (x to the east)"]
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "y %5.0f " [expr {$row * $step}]]
    for {set column 0} {$column < $columns} {incr column} {
      set value [expr {[info exists map] && [dict exists $map $column,$row] ? [dict get $map $column,$row] : 0}]
      append line [format %6d $value]
    }
    lappend lines $line
  }
  return [join $lines \n]
}

set report [open $pnr_dir/5_route.rpt w]
proc record_global_route {label} {
  global pnr_dir report
  set overflow [overflow]
  set setup [worst_slack max]
  set hold [worst_slack min]
  puts $report [format "%-16s overflow %6s  setup WNS %7.3f ns  hold WNS %7.3f ns" $label $overflow $setup $hold]
  return [list $overflow $setup]
}

# Detailed routing starts only from a global route with next to no overflow that is near closure at the slow corner.
# Otherwise the worst paths and the congestion map are reported and the stage stops.
# A few hundred overflowing edges out of 3.3 million, at the mouths of the spine, are left to the detailed router.
set overflow_limit [env_or GROUTE_OVERFLOW_LIMIT 300]

proc stop_unless_ready {overflow setup} {
  global pnr_dir report overflow_limit
  if {$overflow ne "" && $overflow <= $overflow_limit && $setup >= -[env_or GROUTE_SETUP_LIMIT 7.0]} {
    return
  }
  report_checks -scenes func_slow -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    > $pnr_dir/5_route_paths.rpt
  puts $report "\n[congestion_map]"
  close $report
  write_db $pnr_dir/5_route_groute.odb
  error "global route not ready for detailed routing: overflow $overflow, worst setup slack\
    [format %.3f $setup] ns; see $pnr_dir/5_route.rpt, 5_route_paths.rpt and 5_route_congestion.rpt"
}

# PAD RING
# The I/O cells block Metal1 to Metal4 only, and global routing used the TopMetal layers above them as a highway
# around the core: 2,685 overflowing edges, most of them in the ring, and detours of several millimetres. The ring
# is closed to signal routing up to 8 um short of the I/O cells' inner edge, where their core-side pins lie.
set die [$block getDieArea]
set ring_inner [expr {$bondpad_size + $sealring_offset + $io_length - 8.0}]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set ring_strips [list \
  [list 0 0 $ring_inner $die_height] \
  [list [expr {$die_width - $ring_inner}] 0 $die_width $die_height] \
  [list 0 0 $die_width $ring_inner] \
  [list 0 [expr {$die_height - $ring_inner}] $die_width $die_height]]
foreach strip $ring_strips {
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set_global_routing_region_adjustment $strip -layer $layer -adjustment 1.0
  }
}

# SRAM INPUT DIODES
# The SRAM views carry no antenna figures, so the repair cannot see the gates behind their inputs, and run B ended
# with three line-buffer data pins at ratios up to 644. Every SRAM input that logic drives gets a diode beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set sram_diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master sram_diode_$sram_diodes]
    lassign [$iterm getAvgXY] found x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr sram_diodes
  }
}
global_connect
detailed_placement
puts $report "SRAM input diodes $sram_diodes"

file delete -force $pnr_dir/5_route_groute.log
route_globally -congestion_iterations [env_or GROUTE_ITERATIONS 15] -verbose
estimate_parasitics -global_routing
lassign [record_global_route "global route"] overflow setup

# The setup bar only stops a route that is far off: the repairs below close the rest on the global route.
stop_unless_ready $overflow $setup

# TIMING REPAIR ON THE GLOBAL ROUTE
# With the second floorplan's channels the global route is nearly free of overflow, and the repairs' incremental
# reroutes take minutes (on the first floorplan's congested maze, repair_design ran 17 minutes without finishing).
# After routing, the slow corner missed by 1.65 ns on long nets with weak drivers that no repair had seen.
# Each round of repairs is legalized and its changed nets routed again before the next estimate.
proc place_and_reroute_changes {} {
  global_route -start_incremental -allow_congestion
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
# In the first release run of this stage the repairs closed setup on the global-route estimate (+0.036 ns), yet
# sign-off found -0.45 ns on bank-write paths whose drivers (inv_1, buf_1) ran slews of 1.7 to 2.5 ns into 260 to
# 390 fF, inside the cells' own 2.5 ns limit, and 1.75 ns at an SRAM data pin (limit 0.6 ns). Such slews leave the
# estimate far from the extraction, so the repair here holds every net to 1 ns of slew (this session only; the SDC
# keeps the cells' limits) and takes 0.2 ns of setup margin.
# The test-mode net is constant in every mode and the scan enable in all but capture, and repair_design passes over
# constant nets: after routing, the SCE pins of the clock gates saw 4.0 ns of slew in sign-off. The case analysis is
# lifted for the repair and set again after it, as in the stitch stage.
set case_values {func {test_mode 0 scan_en 0} capture {test_mode 1} shift {test_mode 1 scan_en 1}}
proc for_each_mode {script} {
  set done {}
  foreach scene [get_scenes] {
    set mode [lindex [split $scene _] 0]
    if {$mode in $done} {
      continue
    }
    lappend done $mode
    sta::set_cmd_scene [sta::find_scene $scene]
    uplevel 1 [list set mode $mode]
    uplevel 1 $script
  }
  sta::set_cmd_scene [sta::find_scene func_slow]
}
# This repair runs on the placement estimate: on the global-route estimate, each repeater that it adds is routed again
# at once with an overflow count over the whole design, and a release run of commit 065c409 was stopped after
# 7 minutes in repair_design. The incremental global route records the changed nets and routes them after it.
for_each_mode {
  set_max_transition 1.0 [current_design]
  unset_case_analysis [get_ports {scan_en test_mode}]
}
global_route -start_incremental -allow_congestion
estimate_parasitics -placement
repair_design
for_each_mode {
  foreach {port value} [dict get $case_values $mode] {
    set_case_analysis $value [get_ports $port]
  }
}
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.2 -repair_tns 100
if {[remove_buffer_chains] > 0} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.2 -repair_tns 100
}
place_and_reroute_changes
# Run B repaired hold to 0.1 ns on the global-route estimate, and its extraction left +0.008 ns (sign-off
# +0.017 ns), so the margin is 0.15 ns.
repair_timing -hold -hold_margin 0.15
place_and_reroute_changes
lassign [record_global_route "timing repaired"] overflow setup

# ANTENNAS
# The repair inserts layer jumpers first, then diodes. The clock nets are held as built, but a diode only adds a pin,
# so their hold is lifted for the repair and set again after it.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}
# Without -allow_congestion the repair's reroute of each changed net kept ripping up the last overflowing edges, single
# threaded, for over six minutes in a trial before it was stopped.
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
foreach net $held_nets {
  $net setDoNotTouch 1
}
check_placement
estimate_parasitics -global_routing
lassign [record_global_route "diodes placed"] overflow setup

# FILL
# Plain fill only: the kit's decap cells break M1.b. Fill goes in before detailed routing, which then routes clean.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
file delete -force $pnr_dir/5_route_droute.log
# The router's passes are capped so that a route that does not converge still ends with a database and its markers.
# Run D's route still fell from 1,731 to 746 markers in its tenth and last pass, so the cap here is twenty; the
# router stops earlier once no marker is left.
tee -file $pnr_dir/5_route_droute.log [list detailed_route -output_drc $pnr_dir/5_route_drc.rpt -verbose 1 \
  -droute_end_iter [env_or DROUTE_END_ITER 20]]

write_db $pnr_dir/5_route.odb
write_def $pnr_dir/5_route.def

# REPORTS
set markers 0
if {[file exists $pnr_dir/5_route_drc.rpt]} {
  set file [open $pnr_dir/5_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set antenna_nets [check_antennas -report_file $pnr_dir/5_route_antenna.rpt]

# Wire length and vias as the router's last summary gives them.
set file [open $pnr_dir/5_route_droute.log]
set summary [read $file]
close $file
set wire_length [lindex [regexp -all -inline {Total wire length = ([\d.]+) um} $summary] end]
set vias [lindex [regexp -all -inline {Total number of vias = (\d+)} $summary] end]
puts $report [format "detailed route DRC markers %d" $markers]
puts $report [format "antenna violations         %d nets" $antenna_nets]
puts $report "signal wire length         $wire_length um, $vias vias"

# Cell area without the fill, and the core's utilization with the macros.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts $report [format "standard cell area         %.0f um2, utilization %.1f %%" $cell_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Timing on extracted parasitics, after the database is written: extraction drops the router's patches.
define_process_corner -ext_model_index 0 $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $pnr_dir/5_route.spef
read_spef $pnr_dir/5_route.spef
puts $report [format "setup WNS extracted        %7.3f ns" [worst_slack max]]
puts $report [format "hold WNS extracted         %7.3f ns" [worst_slack min]]
close $report
puts [exec cat $pnr_dir/5_route.rpt]
