source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

set start_time [clock seconds]
read_scene_libraries
read_db $pnr_dir/5_antenna.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
define_timing_scenes {func_slow func_fast capture_fast shift_fast}
routing_settings
read_timing_constraints
check_shift_clocks shift_fast

# The repairs time the nets that they change on the placement estimate, whose platform RC is nominal in every scene,
# so its capacitance is scaled by the same factors. Unscaled, a changed net carried 14% too much wire capacitance at
# the fast corner, which slows its driver and hides hold misses. In run F a hold buffer on u_lift.line_upper_q[3]
# left u_line3's A_DIN[60] at +0.084 ns in the repair's view and +0.037 ns once routed.
set tech [ord::get_db_tech]
foreach scene [get_scenes] {
  set scale [dict get $rc_scales [lindex [split $scene _] 1]]
  set corner [sta::find_scene $scene]
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      est::set_layer_rc_cmd $layer $corner [est::layer_resistance $layer $corner] \
        [expr {$scale * [est::layer_capacitance $layer $corner]}]
    }
  }
  set resistance [est::wire_signal_resistance $corner]
  set capacitance [expr {$scale * [est::wire_signal_capacitance $corner]}]
  est::set_h_wire_signal_rc_cmd $corner $resistance $capacitance
  est::set_v_wire_signal_rc_cmd $corner $resistance $capacitance
  set resistance [est::wire_clk_resistance $corner]
  set capacitance [expr {$scale * [est::wire_clk_capacitance $corner]}]
  est::set_h_wire_clk_rc_cmd $corner $resistance $capacitance
  est::set_v_wire_clk_rc_cmd $corner $resistance $capacitance
}

# Extraction rewrites the wires that it reads and drops the router's patches: on the next detailed route, 111 nets
# that no repair had touched stopped the router with DRT-1010 (a non-orthogonal wire at an off-grid SRAM pin). The
# block is therefore extracted from a copy, in a session of its own.
set extract_script [file dirname [info script]]/extract.tcl

proc read_parasitics {name} {
  global pnr_dir rc_scales extract_script
  write_db $pnr_dir/6_eco_extract.odb
  exec env EXTRACT_DB=$pnr_dir/6_eco_extract.odb EXTRACT_SPEF=$pnr_dir/$name.spef \
    openroad -exit -no_init -threads [ord::thread_count] $extract_script \
    > $pnr_dir/6_eco_extract.log 2>@1
  file delete $pnr_dir/6_eco_extract.odb
  dict for {corner scale} $rc_scales {
    scaled_spef $pnr_dir/$name.spef $pnr_dir/${name}_$corner.spef $scale
  }
  foreach scene [get_scenes] {
    set corner [lindex [split $scene _] 1]
    read_spef -corner $scene $pnr_dir/${name}_$corner.spef
  }
}

# REPORTS
# Router markers, each counted once: the router's report can list one several times.
proc drc_markers {file_name} {
  if {![file exists $file_name]} {
    return "not reported"
  }
  set file [open $file_name]
  set markers [dict create]
  foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*bbox[^\n]*} [read $file]] {
    dict set markers [regsub -all {\s+} $marker " "] 1
  }
  close $file
  return [dict size $markers]
}

# Pins over their slew or capacitance limit in one scene, each with its instance pin (NULL for a port). The output
# pads' board side is left out, since its Liberty limits lie below any load and sign-off holds it to the SDC's
# instead. The SRAM outputs are left out of the capacitance check for the same reason, but their 1 ns slew limit
# holds, as in sign-off.
proc electrical_misses {scene check} {
  global pnr_dir
  set file_name $pnr_dir/6_eco_checks.rpt
  report_check_types -scenes $scene -$check -violators > $file_name
  set file [open $file_name]
  set lines [split [read $file] \n]
  close $file
  set misses [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
      continue
    }
    set iterm NULL
    set separator [string last / $pin]
    if {$separator > 0} {
      # The report drops the escapes that the database keeps in bus-like names (g_pad_vid_data\[0\].u_pad.u_cell).
      set name [string range $pin 0 [expr {$separator - 1}]]
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
      }
      if {$iterm ne "NULL"} {
        set master [$inst getMaster]
        set net [$iterm getNet]
        if {([$master isPad] && $net ne "NULL" && [$net getBTerms] ne "")
            || ([$master isBlock] && [$iterm isOutputSignal] && $check eq "max_capacitance")} {
          continue
        }
      }
    }
    dict set misses $pin $iterm
  }
  return $misses
}

proc scene_slack {scene min_max} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e9}]
}

# The input's markers are the antenna stage's, or the route stage's where that stage did not route.
set last_markers $pnr_dir/5_antenna_drc.rpt
if {![file exists $last_markers]} {
  set last_markers $pnr_dir/5_route_drc.rpt
}

set report [open $pnr_dir/6_eco.rpt w]
puts $report [format "%-28s %8s %8s %8s %8s %10s %10s %8s %8s" "" "setup" "hold" "hold" "hold" "slew pins" "cap pins" \
  "antenna" "router"]
puts $report [format "%-28s %8s %8s %8s %8s %10s %10s %8s %8s" "" "func" "func" "capture" "shift" "slow/fast" \
  "slow/fast" "nets" "markers"]

proc report_state {label markers} {
  global report
  puts $report [format "%-28s %8.3f %8.3f %8.3f %8.3f %10s %10s %8d %8s" $label \
    [scene_slack func_slow max] [scene_slack func_fast min] [scene_slack capture_fast min] \
    [scene_slack shift_fast min] \
    [dict size [electrical_misses func_slow max_slew]]/[dict size [electrical_misses func_fast max_slew]] \
    [dict size [electrical_misses func_slow max_capacitance]]/[dict size [electrical_misses func_fast max_capacitance]] \
    [check_antennas] $markers]
  flush $report
}

read_parasitics 6_eco_before
report_state "routed, extracted" [drc_markers $last_markers]

# CLOCK NETWORK
foreach port {core_clk in_clk vid_refclk} {
  set net [pad_output_net $port]
  $net setDoNotTouch 0
  hold_clock_network $net
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
  }
}

# CHANGE TRACKING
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

# Signal nets of the router's last markers.
proc marker_nets {file_name} {
  set nets {}
  if {![file exists $file_name]} {
    return $nets
  }
  set file [open $file_name]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
  close $file
  return $nets
}

# Legalize, take the wires off every net whose pins changed, moved or changed master, and route those nets again.
# The nets of the last router markers lose their wires too, since the router mends a marker in place only by moving
# wires near it.
# No other net is stripped. An earlier version also stripped each net whose wire held an extended point (4,326
# nets of run B's database, and most of the router's own wires), and on the first pass's database the router's
# first pass then rose to 248,000 markers.

proc route_changes {masters_before pins_before label} {
  global pnr_dir last_markers fill_cells
  legalize_changed_cells $masters_before
  set block [ord::get_db_block]
  set stripped {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend stripped [$block findNet $name]
    }
  }
  set changed [llength $stripped]
  lappend stripped {*}[marker_nets $last_markers]
  foreach net [lsort -unique $stripped] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  set last_markers $pnr_dir/6_eco_drc.rpt
  file delete -force $last_markers
  tee -file $pnr_dir/6_eco_droute.log -append [list detailed_route -output_drc $last_markers -verbose 1 \
    -droute_end_iter [env_or DROUTE_END_ITER 10]]
  # Fill goes in after each route, so that each extraction sees the block as it will be written.
  filler_placement $fill_cells
  global_connect
  puts $::report "$label: $changed changed nets and [expr {[llength [lsort -unique $stripped]] - $changed}]\
    others at markers routed again"
  return $changed
}

# TEST CLOCK
# The tree stage balances each clock mux's test input against the core registers in the capture mode on the placement
# estimate. Once extracted, run I's ingress registers sat 0.07 ns before the core registers and its video registers
# 0.12 ns after them at the slow corner. The offsets are measured here in a session of its own, since this one has
# no capture scene at the slow corner. A delay cell moves both corners alike but cannot close the gap between them,
# so the centre of the two offsets is held within the tolerance. It is wider than half the centre delay of a buf_2
# beside the mux (0.075 ns in run I's chains), so whole cells can always reach it.
set test_clock_tolerance [env_or TEST_CLOCK_TOLERANCE 0.05]
set test_clock_script [file dirname [info script]]/test_clock.tcl
set test_delays {sg13g2_buf_2 0.075 sg13g2_dlygate4sd1_1 0.15 sg13g2_dlygate4sd3_1 0.42}  ;# centre delay in ns

# Offsets and chain delays of each mux on the named extraction, in ns at the slow and fast corners.
proc test_clock_figures {name label} {
  global pnr_dir report test_clock_script test_clock_tolerance
  write_db $pnr_dir/6_eco_test_clock.odb
  set log $pnr_dir/6_eco_test_clock_$name.log
  exec env TEST_CLOCK_DB=$pnr_dir/6_eco_test_clock.odb TEST_CLOCK_SPEF_SLOW=$pnr_dir/${name}_slow.spef \
    TEST_CLOCK_SPEF_FAST=$pnr_dir/${name}_fast.spef \
    openroad -exit -no_init -threads [ord::thread_count] $test_clock_script > $log 2>@1
  file delete $pnr_dir/6_eco_test_clock.odb
  set file [open $log]
  set text [read $file]
  close $file
  set figures [dict create]
  foreach {-> corner mux offset} [regexp -all -inline -line \
      {^test clock: (slow|fast) mux (\S+) registers \d+ input \S+ capture \S+ \S+ \S+ offset (\S+)$} $text] {
    dict set figures $mux $corner $offset
  }
  foreach {-> corner mux inst master delay} [regexp -all -inline -line \
      {^test clock: (slow|fast) chain (\S+) (\S+) (\S+) (\S+)$} $text] {
    dict set figures $mux chain $inst $master
    dict set figures $mux $inst $corner $delay
  }
  if {![dict size $figures]} {
    error "test clock balance: no figures in $log"
  }
  dict for {mux values} $figures {
    if {![dict exists $values slow] || ![dict exists $values fast]} {
      error "test clock balance: no offset of $mux at both corners in $log"
    }
    set centre [expr {([dict get $values slow] + [dict get $values fast]) / 2}]
    dict set figures $mux centre $centre
    puts $report [format "test clock %s: %s slow %+.3f fast %+.3f centre %+.3f ns (tolerance %.3f)" $label $mux \
      [dict get $values slow] [dict get $values fast] $centre $test_clock_tolerance]
  }
  flush $report
  return $figures
}

# Edits of one mux's chain, each the one that brings the centre offset nearest zero: a delay cell added in front of
# the test input, or a chain cell removed or given another delay master. The chain's first cell hangs on the trunk,
# which is left as built. Returns the cells and nets to hold again.
proc balance_test_input {mux values} {
  global test_clock_tolerance test_delays
  set block [ord::get_db_block]
  set offset [dict get $values centre]
  set chain {}
  if {[dict exists $values chain]} {
    set chain [lrange [dict keys [dict get $values chain]] 1 end]
  }
  set delay [dict create]
  set master [dict create]
  foreach inst $chain {
    dict set delay $inst [expr {([dict get $values $inst slow] + [dict get $values $inst fast]) / 2}]
    dict set master $inst [dict get $values chain $inst]
  }
  set input [[$block findInst [lindex [split $mux /] 0]] findITerm A1]
  set changed {}
  while {abs($offset) > $test_clock_tolerance} {
    set best ""
    set best_offset $offset
    foreach inst [lreverse $chain] {
      set candidates [list remove [expr {-[dict get $delay $inst]}]]
      foreach {cell cell_delay} $test_delays {
        if {$cell ne [dict get $master $inst]} {
          lappend candidates $cell [expr {$cell_delay - [dict get $test_delays [dict get $master $inst]]}]
        }
      }
      foreach {action change} $candidates {
        if {abs($offset + $change) < abs($best_offset) - 0.001} {
          set best [list $action $inst $change]
          set best_offset [expr {$offset + $change}]
        }
      }
    }
    foreach {cell cell_delay} $test_delays {
      if {abs($offset + $cell_delay) < abs($best_offset) - 0.001} {
        set best [list add $cell $cell_delay]
        set best_offset [expr {$offset + $cell_delay}]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best action target change
    if {$action eq "add"} {
      set index 1
      while {[$block findInst eco_test_delay_$index] ne "NULL"} {
        incr index
      }
      set old_net [$input getNet]
      $old_net setDoNotTouch 0
      set net [odb::dbNet_create $block eco_test_net_$index]
      $net setSigType CLOCK
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $target] eco_test_delay_$index]
      lassign [$input getAvgXY] -> x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $input disconnect
      [$inst findITerm A] connect $old_net
      [$inst findITerm X] connect $net
      $input connect $net
      lappend chain [$inst getName]
      dict set delay [$inst getName] $change
      dict set master [$inst getName] $target
      lappend changed $inst $net $old_net
      set text "$target added"
    } elseif {$action eq "remove"} {
      set inst [$block findInst $target]
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm X] getNet]
      foreach object [list $inst $in_net $out_net] {
        $object setDoNotTouch 0
      }
      foreach iterm [$out_net getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst} {
          set held [$load isDoNotTouch]
          $load setDoNotTouch 0
          $iterm disconnect
          $iterm connect $in_net
          $load setDoNotTouch $held
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      set chain [lsearch -all -inline -not -exact $chain $target]
      lappend changed $in_net
      set text "[dict get $master $target] $target removed"
    } else {
      set inst [$block findInst $target]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $action]
      dict set delay $target [expr {[dict get $delay $target] + $change}]
      set text "[dict get $master $target] $target made $action"
      dict set master $target $action
      lappend changed $inst
    }
    puts $::report [format "test clock: %s, %+.3f ns, centre offset %+.3f ns expected" $text $change $best_offset]
    incr ::test_clock_edits
    set offset $best_offset
  }
  return $changed
}

proc test_clock_misses {figures} {
  set misses {}
  dict for {mux values} $figures {
    if {abs([dict get $values centre]) > $::test_clock_tolerance} {
      lappend misses $mux
    }
  }
  return $misses
}

# REPAIR ROUNDS
# repair_timing on a routed block builds its buffer trees from the global routes that it loads from the guides, and
# those miss pins here: it stopped with RSZ-0074, or crashed in the unbuffering move. The repairs therefore run as
# on a placed block, with the changed nets estimated from placement and every other net from the extraction.
# The estimate misses the detours of the detailed route, so the repairs keep a margin and a second round runs on
# the new extraction when the first leaves misses.
set case_values {func {test_mode 0 scan_en 0} capture {test_mode 1} shift {test_mode 1 scan_en 1}}
proc for_each_mode {script} {
  foreach scene [get_scenes] {
    set mode [lindex [split $scene _] 0]
    if {[string match *_fast $scene]} {
      sta::set_cmd_scene [sta::find_scene $scene]
      uplevel 1 [list set mode $mode]
      uplevel 1 $script
    }
  }
  sta::set_cmd_scene [sta::find_scene func_slow]
}

proc electrical_pins {} {
  set pins [dict create]
  foreach scene {func_slow func_fast} {
    foreach check {max_slew max_capacitance} {
      set pins [dict merge $pins [electrical_misses $scene $check]]
    }
  }
  return $pins
}

proc timing_misses {} {
  expr {[scene_slack func_slow max] < 0 || [scene_slack func_fast min] < 0 || [scene_slack capture_fast min] < 0
    || [scene_slack shift_fast min] < 0 || [dict size [electrical_pins]] > 0}
}

# The next size of a cell's own function with at least twice its drive, if any.
proc larger_master {master} {
  global dont_use_cells
  if {![regexp {^(sg13g2_\w+_)(\d+)$} [$master getName] -> base drive]} {
    return NULL
  }
  foreach size {2 4 8 16} {
    set name $base$size
    set larger [[ord::get_db] findMaster $name]
    if {$size < 2 * $drive || $larger eq "NULL"} {
      continue
    }
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set larger NULL
      }
    }
    if {$larger ne "NULL"} {
      return $larger
    }
  }
  return NULL
}

# EXTRACTED LOADS
# repair_design finds its misses on the extraction but sizes and buffers on the placement estimate, and the detailed
# routes of run B's bank-write nets ran about three times their placement length (net13918 to A_DIN[26] of bank B1:
# 0.57 pF and 2.3 kOhm over 700 um from its buf_8). In the first trial it called them repaired and left 38 pins over
# the slew limit and 33 over the capacitance limit. Each such net is mended here on its extracted load: an SRAM
# input gets a buffer of its own beside the pin, any other net's driver the next size with twice the drive, and a
# driver with no larger size a buffer behind it.
proc repair_extracted_loads {} {
  set load_buffers 0
  set resized 0
  set driver_buffers 0
  set drivers [dict create]
  dict for {pin iterm} [electrical_pins] {
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] \
        -location [list [microns $x] [microns $y]] -buffer_name eco_load_buffer -net_name eco_load_net
      incr load_buffers
      continue
    }
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        dict set drivers [[$candidate getInst] getName] $candidate
      }
    }
  }
  dict for {name driver} $drivers {
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || ![[$inst getMaster] isCore]} {
      continue
    }
    set master [larger_master [$inst getMaster]]
    if {$master ne "NULL"} {
      replace_cell [sta::find_instance $name] [lindex [get_lib_cells [$master getName]] 0]
      incr resized
    } else {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [[$driver getNet] getName]] \
        -buffer_name eco_driver_buffer -net_name eco_driver_net
      incr driver_buffers
    }
  }
  puts $::report "extracted loads: $load_buffers buffers at SRAM inputs, $resized drivers resized,\
    $driver_buffers buffers behind drivers"
}

# SRAM READ DATA
# The read-data nets are held, so a pin over its slew limit has its loads moved level with it, just beyond the
# floorplan's 20 um halo and 30 um pin escape as in the place stage, and the round's repairs then buffer the nets
# behind them. The loads' clock leaves are held too, so a long move also lengthens a clock wire, which the next
# extraction and round see.
set read_data_clearance [ord::microns_to_dbu 52.0]

proc read_data_misses {} {
  set misses [dict create]
  foreach scene {func_slow func_fast} {
    dict for {pin iterm} [electrical_misses $scene max_slew] {
      if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
        dict set misses $pin $iterm
      }
    }
  }
  return $misses
}

# Names of the moved cells, which the caller legalizes with the new ones.
proc repair_read_data {} {
  global read_data_clearance
  set misses [read_data_misses]
  set moved {}
  set step [ord::microns_to_dbu 20.0]
  dict for {pin iterm} $misses {
    set macro [$iterm getInst]
    set box [$macro getBBox]
    lassign [$iterm getAvgXY] -> pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![[$inst getMaster] isCore] || [$inst isDoNotTouch]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      switch [placed_side $macro] {
        W { set location [list [expr {[$box xMin] - $read_data_clearance - $width}] [expr {$pin_y - $height / 2}]] }
        E { set location [list [expr {[$box xMax] + $read_data_clearance}] [expr {$pin_y - $height / 2}]] }
        S { set location [list [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $read_data_clearance - $height}]] }
        N { set location [list [expr {$pin_x - $width / 2}] [expr {[$box yMax] + $read_data_clearance}]] }
        default { continue }
      }
      lassign $location x y
      lassign [$load getAvgXY] -> load_x load_y
      set now [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
      set beside [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
      if {$now > $beside + $step} {
        $inst setLocation $x $y
        lappend moved [$inst getName]
      }
    }
  }
  puts $::report "read data: [dict size $misses] SRAM pins over their slew limit, [llength $moved] loads moved beside them"
  return $moved
}

file delete -force $pnr_dir/6_eco_droute.log
set masters_initial [cell_masters]

set test_clock [test_clock_figures 6_eco_before "routed, extracted"]
set test_clock_rounds [env_or TEST_CLOCK_ROUNDS 2]
for {set round 1} {$round <= $test_clock_rounds && [llength [test_clock_misses $test_clock]]} {incr round} {
  set masters_before [cell_masters]
  set pins_before [net_pins]
  remove_fillers
  global_route -start_incremental -allow_congestion
  set test_clock_edits 0
  foreach mux [test_clock_misses $test_clock] {
    foreach object [balance_test_input $mux [dict get $test_clock $mux]] {
      $object setDoNotTouch 1
      if {[string match *dbNet* $object] && $object ni $held_nets} {
        lappend held_nets $object
      }
    }
  }
  if {!$test_clock_edits} {
    global_route -end_incremental -allow_congestion
    filler_placement $fill_cells
    global_connect
    break
  }
  route_changes $masters_before $pins_before "test clock round $round"
  read_parasitics 6_eco_test_clock_round$round
  report_state "test clock round $round, routed" [drc_markers $last_markers]
  set test_clock [test_clock_figures 6_eco_test_clock_round$round "round $round"]
}

set timing_rounds {
for {set round 1} {$round <= $rounds && [timing_misses]} {incr round} {
  set masters_before [cell_masters]
  set pins_before [net_pins]
  remove_fillers
  global_route -start_incremental -allow_congestion
  rename design_is_routed design_is_routed_checked
  proc design_is_routed {args} {
    return 0
  }
  est::set_parasitics_src placement
  foreach name [repair_read_data] {
    dict unset masters_before $name
  }
  repair_extracted_loads

  # The test-mode net and, outside capture, the scan enable are constant, and repair_design passes over constant
  # nets, so the case analysis is lifted for it as in the route stage.
  for_each_mode {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  repair_design -slew_margin 20 -cap_margin 20
  for_each_mode {
    foreach {port value} [dict get $case_values $mode] {
      set_case_analysis $value [get_ports $port]
    }
  }
  # Buffer removal is left out: it merges nets on the routed block.
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
  # The antenna rounds after the last extraction take about 2 ps of hold (run F), so the margin sits 10 ps above the
  # 0.05 ns that sign-off must read.
  repair_timing -hold -hold_margin 0.06 -skip_buffer_removal

  rename design_is_routed {}
  rename design_is_routed_checked design_is_routed

  route_changes $masters_before $pins_before "${phase}timing round $round"
  read_parasitics 6_eco_${phase_file}round$round
  report_state "${phase}timing round $round, routed" [drc_markers $last_markers]
}
}
set phase ""
set phase_file ""
set rounds [env_or ECO_ROUNDS 2]
eval $timing_rounds

# ANTENNAS
# Long nets routed again can break the ratio again, so the repair is repeated on the new routes. Diodes also go on
# the held clock nets: a diode only adds a pin.
set antenna_rounds {
for {set round 1} {$round <= $rounds && [check_antennas] > 0} {incr round} {
  set masters_before [cell_masters]
  set pins_before [net_pins]
  remove_fillers
  global_route -start_incremental -allow_congestion
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  route_changes $masters_before $pins_before "${phase}antenna round $round"
  report_state "${phase}antenna round $round, routed" [drc_markers $last_markers]
}
}
set rounds [env_or ECO_ANTENNA_ROUNDS 3]
eval $antenna_rounds

# ROUTER MARKERS
# The nets at a marker have been routed again from scratch in each round above. Where a marker outlives that, its
# cells move 10 sites away from it and are legalized. Run B's short to VDD (Metal3, beside a via stack of the grid)
# outlived both: the router drew it again at the same place.
proc marker_cells {file_name} {
  set block [ord::get_db_block]
  set cells [dict create]
  set file [open $file_name]
  set text [read $file]
  close $file
  set margin [ord::microns_to_dbu 2.0]
  set pattern {srcs:([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
  foreach {-> sources x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
    set x_low [expr {[ord::microns_to_dbu $x1] - $margin}]
    set y_low [expr {[ord::microns_to_dbu $y1] - $margin}]
    set x_high [expr {[ord::microns_to_dbu $x2] + $margin}]
    set y_high [expr {[ord::microns_to_dbu $y2] + $margin}]
    set x_marker [expr {($x_low + $x_high) / 2}]
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isCore]
            || [$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} {
          continue
        }
        dict set cells $inst [expr {[$box xMin] + [$box xMax] >= 2 * $x_marker ? 1 : -1}]
      }
    }
  }
  return $cells
}

set rounds [env_or ECO_MARKER_ROUNDS 2]
for {set round 1} {$round <= $rounds && [drc_markers $last_markers] > 0} {incr round} {
  set masters_before [cell_masters]
  set pins_before [net_pins]
  remove_fillers
  global_route -start_incremental -allow_congestion
  dict for {inst direction} [marker_cells $last_markers] {
    lassign [$inst getLocation] x y
    set step [[[$inst getMaster] getSite] getWidth]
    $inst setLocation [expr {$x + 10 * $direction * $step}] $y
    dict unset masters_before [$inst getName]
  }
  route_changes $masters_before $pins_before "marker round $round"
  report_state "marker round $round, routed" [drc_markers $last_markers]
}

# CLOSING ROUNDS
# The marker rounds route nets again, and in run D they raised the antenna nets from 2 to 7 and left an SRAM data
# pin at 1.124 ns of slew (limit 0.595 ns) on a net routed after the last timing round. One more timing round and
# antenna rounds follow, each only where its check still fails.
set phase "closing "
set phase_file closing_
set rounds 1
eval $timing_rounds
set rounds [env_or ECO_ANTENNA_ROUNDS 3]
eval $antenna_rounds

# SPARE CELLS
# The rounds resize and buffer around the spares, and the flip-flops are not held, so every spare is checked against
# the plan before the database is written.
source [file dirname [info script]]/spare_plan.tcl
set spare_problems [spare_problems]
if {[llength $spare_problems] > 0} {
  error "spare cells: [llength $spare_problems] problems, such as [lrange $spare_problems 0 4]"
}
puts $report "spare cells: [llength [join [dict values [spare_cells]]]] present as planned"

# FILL
# The input's fill stays where no round ran.
check_placement
write_db $pnr_dir/6_eco.odb

# FINAL REPORTS
check_antennas -report_file $pnr_dir/6_eco_antenna.rpt
read_parasitics 6_eco
report_state "after the ECO, extracted" [drc_markers $last_markers]
test_clock_figures 6_eco "after the ECO"
dict for {pin iterm} [read_data_misses] {
  set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
  puts $report [format "read data over its slew limit: %s %.3f ns at the slow corner" $pin $slew]
}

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
