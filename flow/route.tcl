source [file dirname [info script]]/common.tcl

# CORNERS AND MODES
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $platform_dir/lib/${bank_master}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${count_master}_fast_1p32V_m55C.lib]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $pnr_dir/4_cts.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

proc library_names {files} {
  set names {}
  foreach file $files {
    lappend names [file rootname [file tail $file]]
  }
  return $names
}

foreach mode {func capture shift} {
  sta::set_mode_cmd $mode
}
define_scene func_slow -mode func -liberty [library_names $slow_libs]
define_scene func_fast -mode func -liberty [library_names $fast_libs]
define_scene capture_fast -mode capture -liberty [library_names $fast_libs]
define_scene shift_fast -mode shift -liberty [library_names $fast_libs]
routing_settings
estimate_parasitics -placement

# The functional constraints are read with the tree built, so that port budgets count from the mean arrival at the
# registers. The test modes follow with the flag cleared, as in the tree stage.
set constraints_dir [file dirname $sdc_file]
set ::clock_tree_built 1
sta::set_cmd_scene [sta::find_scene func_slow]
read_sdc $constraints_dir/func.sdc
set ::clock_tree_built 0
foreach {mode scene} {capture capture_fast shift shift_fast} {
  set ::clock_arrival::referenced {}
  sta::set_cmd_scene [sta::find_scene $scene]
  read_sdc $constraints_dir/$mode.sdc
}
foreach scene {func_slow capture_fast shift_fast} {
  sta::set_cmd_scene [sta::find_scene $scene]
  set_propagated_clock [all_clocks]
}
sta::set_cmd_scene [sta::find_scene func_slow]

# Worst slack over the registers, the macros and the ports, without the video interface: the forwarded clock is
# judged with one corner loaded.
proc worst_slack {min_max} {
  set worst 1e30
  set pins [concat [all_registers -data_pins] [get_ports -quiet {in_hold spi_miso irq}]]
  foreach pin $pins {
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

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

file delete -force $pnr_dir/5_route_groute.log
route_globally -congestion_iterations 30 -verbose
set overflow_after_route [overflow]
estimate_parasitics -global_routing
set setup_before_repair [worst_slack max]
puts [format "global route: overflow %s, worst setup slack %.3f ns" $overflow_after_route [expr {$setup_before_repair * 1e9}]]

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [env_or SETUP_MARGIN 0.05] -repair_tns 100
repair_timing -hold -hold_margin [env_or HOLD_MARGIN 0.08]
detailed_placement
tee -file $pnr_dir/5_route_groute.log -append {global_route -end_incremental -allow_congestion \
  -congestion_report_file $pnr_dir/5_route_congestion.rpt -verbose}
estimate_parasitics -global_routing

set report [open $pnr_dir/5_route.rpt w]
set overflow_final [overflow]
set setup_groute [worst_slack max]
set hold_groute [worst_slack min]
puts $report [format "global route overflow      %s (before repair %s)" $overflow_final $overflow_after_route]
puts $report [format "setup WNS at global route  %7.3f ns (before repair %.3f)" [expr {$setup_groute * 1e9}] \
  [expr {$setup_before_repair * 1e9}]]
puts $report [format "hold WNS at global route   %7.3f ns" [expr {$hold_groute * 1e9}]]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $pnr_dir/5_route_paths.rpt

# Detailed routing starts only from a clean global route that is near closure at the slow corner.
set setup_limit [expr {-[env_or GROUTE_SETUP_LIMIT 0.3] * 1e-9}]
if {$overflow_final eq "" || $overflow_final > 0 || $setup_groute < $setup_limit} {
  close $report
  write_db $pnr_dir/5_route_groute.odb
  error "global route not ready for detailed routing: overflow $overflow_final, worst setup slack\
    [format %.3f [expr {$setup_groute * 1e9}]] ns; see $pnr_dir/5_route_congestion.rpt and 5_route_paths.rpt"
}

# ANTENNAS
# The repairs are done, so the clock network and video outputs that the tree stage held are released for the diodes.
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [$net getBTerms] eq ""} {
    $net setDoNotTouch 0
  }
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
detailed_placement
check_placement

# FILL
# Plain fill only: the kit's decap cells break M1.b. Fill goes in before detailed routing, which then routes clean.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
proc route_detailed {} {
  global pnr_dir bottom_layer top_layer
  tee -file $pnr_dir/5_route_droute.log -append [list detailed_route -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -output_drc $pnr_dir/5_route_drc.rpt -verbose 1]
}

file delete -force $pnr_dir/5_route_droute.log
route_detailed

# Rerouted nets can break the antenna rules again, and each round costs another detailed route.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_placement
  filler_placement $fill_cells
  global_connect
  route_detailed
}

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
set wire_length 0.0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    set wire_length [expr {$wire_length + [microns [$wire getLength]]}]
  }
}
puts $report [format "detailed route DRC markers %d" $markers]
puts $report [format "antenna violations         %d nets" $antenna_nets]
puts $report [format "signal wire length         %.0f um" $wire_length]

# Timing on extracted parasitics, after the database is written: extraction drops the router's patches.
define_process_corner -ext_model_index 0 $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $pnr_dir/5_route.spef
read_spef $pnr_dir/5_route.spef
puts $report [format "setup WNS extracted        %7.3f ns" [expr {[worst_slack max] * 1e9}]]
puts $report [format "hold WNS extracted         %7.3f ns" [expr {[worst_slack min] * 1e9}]]
close $report
puts [exec cat $pnr_dir/5_route.rpt]
