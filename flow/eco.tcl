source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

read_scene_libraries
read_db $pnr_dir/5_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
define_timing_scenes {func_slow func_fast capture_fast shift_fast}
routing_settings

# PARASITICS
# The repairs start from the extracted wires of the routed database, and only the nets that they change are routed
# again.
define_process_corner -ext_model_index 0 $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $pnr_dir/6_eco_before.spef
read_spef $pnr_dir/6_eco_before.spef
read_timing_constraints

set report [open $pnr_dir/6_eco.rpt w]
puts $report [format "%-24s setup WNS %7.3f ns  hold WNS %7.3f ns" "routed, extracted" [worst_slack max] \
  [worst_slack min]]

# The clock network stays as the tree stage built it.
foreach port {core_clk in_clk vid_refclk} {
  set net [pad_output_net $port]
  $net setDoNotTouch 0
  hold_clock_network $net
}

# PINS BEFORE
# Each net is remembered with its pins and their places, so that a net whose pins change or move loses its wires.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set pins_before [net_pins]

# REPAIR
# A fresh global route gives the incremental router its starting state; the routed wires stay. The changed nets are
# estimated from placement while the repairs run, which keeps the router out of each single change: with global-route
# parasitics the rebuffering failed to build a tree from the routes (RSZ-0074).
remove_fillers
global_route -allow_congestion -congestion_iterations 15
estimate_parasitics -placement
read_spef $pnr_dir/6_eco_before.spef
global_route -start_incremental
repair_timing -setup -setup_margin 0.03 -repair_tns 100
if {[remove_buffer_chains] > 0} {
  repair_timing -setup -setup_margin 0.03 -repair_tns 100
}
repair_timing -hold -hold_margin 0.05
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement

# REROUTE
set pins_after [net_pins]
set changed 0
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts $report "nets changed by the repairs: $changed"
global_route -end_incremental -allow_congestion
filler_placement $fill_cells
global_connect
detailed_route -output_drc $pnr_dir/6_eco_drc.rpt -verbose 1 -droute_end_iter [env_or DROUTE_END_ITER 10]

# ANTENNAS
# Diodes go in on the routed wires, and the nets that they touch are routed again. The held clock network is
# released for them.
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [$net getBTerms] eq ""} {
    $net setDoNotTouch 0
  }
}
puts $report "antenna violations after the repairs' route: [check_antennas] nets"
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $pnr_dir/6_eco_drc.rpt -verbose 1 -droute_end_iter [env_or DROUTE_END_ITER 10]
}
write_db $pnr_dir/6_eco.odb

# REPORTS
set markers 0
if {[file exists $pnr_dir/6_eco_drc.rpt]} {
  set file [open $pnr_dir/6_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts $report "detailed route DRC markers $markers"
puts $report "antenna violations [check_antennas -report_file $pnr_dir/6_eco_antenna.rpt] nets"
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $pnr_dir/6_eco.spef
read_spef $pnr_dir/6_eco.spef
puts $report [format "%-24s setup WNS %7.3f ns  hold WNS %7.3f ns" "after the ECO, extracted" [worst_slack max] \
  [worst_slack min]]
close $report
puts [exec cat $pnr_dir/6_eco.rpt]
