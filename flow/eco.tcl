source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

set start_time [clock seconds]
read_scene_libraries
read_db $pnr_dir/5_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
define_timing_scenes {func_slow func_fast capture_fast shift_fast}
routing_settings
read_timing_constraints
check_shift_clocks shift_fast

# PARASITICS
define_process_corner -ext_model_index 0 $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $pnr_dir/6_eco_before.spef
read_spef $pnr_dir/6_eco_before.spef

# REPORT BEFORE
proc drc_markers {file_name} {
  if {![file exists $file_name]} {
    return "not reported"
  }
  set file [open $file_name]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}

proc report_state {label markers} {
  global report
  puts $report [format "%-26s setup WNS %7.3f ns  hold WNS %7.3f ns  antenna nets %5d  DRC markers %s" $label \
    [worst_slack max] [worst_slack min] [check_antennas] $markers]
  flush $report
}

set report [open $pnr_dir/6_eco.rpt w]
report_state "routed, extracted" [drc_markers $pnr_dir/5_route_drc.rpt]

# CLOCK NETWORK
foreach port {core_clk in_clk vid_refclk} {
  set net [pad_output_net $port]
  $net setDoNotTouch 0
  hold_clock_network $net
}

# CELLS AND PINS BEFORE
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# A net whose pins change, move or change master loses its wires.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]@[$inst getLocation]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Cells that existed before with the same master are locked, so that only new and resized cells move.
proc legalize_changed_cells {masters_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] \
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Legalize, then route again every net whose pins changed, moved or changed master.
proc route_changes {masters_before pins_before} {
  global fill_cells pnr_dir
  legalize_changed_cells $masters_before
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  global_route -end_incremental -allow_congestion
  filler_placement $fill_cells
  global_connect
  # The router cannot read back some wires that it wrote itself and stops (DRT-1010, a non-orthogonal wire). Each
  # net that it stopped on in a trial had a wire with an extended point, so every such net loses its wires.
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$operation == $odb::dbWireDecoder_POINT_EXT} {
        odb::dbWire_destroy $wire
        incr changed
        break
      }
    }
  }
  detailed_route -output_drc $pnr_dir/6_eco_drc.rpt -verbose 1 -droute_end_iter [env_or DROUTE_END_ITER 10]
  return $changed
}

set masters_initial [cell_masters]
set pins_before [net_pins]

# TIMING REPAIR
# repair_timing on a routed block builds its buffer trees from the global routes that it loads from the guides, and
# those miss pins here: it stopped with RSZ-0074, or crashed in the unbuffering move. The repairs are therefore run
# as on a placed block, with the changed nets estimated from placement and every other net from the extraction.
remove_fillers
global_route -start_incremental
rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement

repair_timing -setup -setup_margin 0.03 -repair_tns 100
if {[remove_buffer_chains] > 0} {
  repair_timing -setup -setup_margin 0.03 -repair_tns 100
}
repair_timing -hold -hold_margin [env_or ECO_HOLD_MARGIN 0.05]

rename design_is_routed {}
rename design_is_routed_checked design_is_routed

# REROUTE
set changed [route_changes $masters_initial $pins_before]
puts $report "nets routed again after the timing repair: $changed"
report_state "timing repaired, routed" [drc_markers $pnr_dir/6_eco_drc.rpt]

# ANTENNAS
# Diodes also go on the held clock nets, whose cells stay as they are.
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [$net getBTerms] eq ""} {
    $net setDoNotTouch 0
  }
}
set antenna_rounds [env_or ECO_ANTENNA_ROUNDS 2]
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
  set masters_before [cell_masters]
  set pins_before [net_pins]
  remove_fillers
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  set changed [route_changes $masters_before $pins_before]
  puts $report "nets routed again in antenna round $round: $changed"
  report_state "antenna round $round, routed" [drc_markers $pnr_dir/6_eco_drc.rpt]
}
write_db $pnr_dir/6_eco.odb

# REPORTS
check_antennas -report_file $pnr_dir/6_eco_antenna.rpt
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $pnr_dir/6_eco.spef
read_spef $pnr_dir/6_eco.spef
report_state "after the ECO, extracted" [drc_markers $pnr_dir/6_eco_drc.rpt]

set added [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_initial [$inst getName]] && ![string match sg13g2_fill_* $master]} {
    dict incr added $master
  }
}
puts $report "cells added: $added"
puts $report "run time [expr {[clock seconds] - $start_time}] s"
close $report
puts [exec cat $pnr_dir/6_eco.rpt]
