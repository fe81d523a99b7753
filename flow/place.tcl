source [file dirname [info script]]/common.tcl

read_libraries
read_db $pnr_dir/2_pdn.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
routing_settings

# CONSTRAINTS
set timed [file exists $sdc_file]
if {$timed} {
  read_sdc $sdc_file
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
} else {
  puts "WARNING: $sdc_file not found, so placement is not timing driven and no slack is reported"
}

# The pads drive the board directly: their outer nets are left as they are.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, which the repair refuses (RSZ-0169). Each read-data
# bit drives exactly one flip-flop beside its macro, so these nets are left as they are.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# NETLIST CLEAN-UP
# ABC's buffers are dropped here and rebuilt by the repair below. Only sg13g2_buf cells are named, since an empty
# list would strip every buffer of the design.
set abc_buffers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    lappend abc_buffers [$inst getName]
  }
}
if {[llength $abc_buffers] > 0} {
  remove_buffers {*}$abc_buffers
}

# One tie cell per load, placed beside it: most ties hold the SRAMs' BIST and mask pins.
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# SHARED SRAM TIES
# A tie cell per SRAM pin took 2,546 cells (18,500 um2) for the macros' BIST, mask and delay pins. Neighbouring pins
# of one macro that hold the same value now share a tie cell, up to the Liberty fanout limit of 8 and within 40 um
# along the edge, so that every tie net stays a short run beside the macro.
set tie_group_size 8
set tie_group_span [ord::microns_to_dbu 40]
set ties_removed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set tied [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      set tie [$other getInst]
      set tie_master [[$tie getMaster] getName]
      if {$tie ne $macro && [string match sg13g2_tie* $tie_master]} {
        set pin [$iterm getBBox]
        dict lappend tied $tie_master [list [expr {[$pin xMin] + [$pin yMin]}] $iterm $tie]
      }
    }
  }
  dict for {tie_master entries} $tied {
    set group {}
    foreach entry [concat [lsort -integer -index 0 $entries] [list {}]] {
      if {[llength $group] > 0 && ($entry eq {} || [llength $group] == $tie_group_size \
          || [lindex $entry 0] - [lindex $group 0 0] > $tie_group_span)} {
        set keeper [lindex $group [expr {[llength $group] / 2}] 2]
        set keeper_net [[$keeper findITerm [expr {$tie_master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
        foreach member $group {
          lassign $member position iterm tie
          if {$tie eq $keeper} {
            continue
          }
          set old_net [$iterm getNet]
          $iterm disconnect
          $iterm connect $keeper_net
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old_net
          incr ties_removed
        }
        set group {}
      }
      if {$entry ne {}} {
        lappend group $entry
      }
    }
  }
}
puts "SRAM ties: $ties_removed tie cells removed, their pins share a neighbour's tie"

# GLOBAL PLACEMENT
set density [env_or PLACE_DENSITY 0.50]
set placement_options [list -density $density -routability_driven -pad_left 1 -pad_right 1]
if {$timed} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# VIDEO OUTPUT CELLS
# The video output flip-flops, the scan output muxes and the forwarded clock's cells stay at the east end of
# the logic by the vid_clk pad. Left free, the placer spread them along the 27 east pads, which put their clock
# leaf and their wires through the pad ring. The global placer diverges on a region this small, and the detailed
# placer crashes on placement groups, so the cells are moved there after global placement and legalized in place.
set core [$block getCoreArea]
set band_centre [expr {([$core yMin] + [$core yMax]) / 2}]
set video_east [$core xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] < $band_centre && [$box yMax] > $band_centre \
      && [$box xMin] > ([$core xMin] + [$core xMax]) / 2} {
    set video_east [expr {min($video_east, [$box xMin] - [ord::microns_to_dbu 20])}]
  }
}
set video_width [ord::microns_to_dbu 100]
set video_height [ord::microns_to_dbu 300]
set video_cells 0
set video_insts {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_core\.(u_out\.u_raster\.vid_data\[\d+\]_reg|g_scan_out\[\d+\]\.u_scan_mux\.|u_out\.u_clk_fwd\.|u_vid_clk_hold\.)} $name]} {
    lappend video_insts $inst
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      incr video_cells
    }
  }
}
# 20 output flip-flops, 8 scan output muxes, the inverter and 4 delay cells of the forwarded clock and its test-mode
# hold
if {$video_cells != 34} {
  error "video output cells: expected 34 cells, found $video_cells"
}

set step [expr {$video_height / ([llength $video_insts] + 1)}]
set index 1
foreach inst $video_insts {
  $inst setLocation [expr {$video_east - $video_width / 2}] [expr {$band_centre - $video_height / 2 + $index * $step}]
  incr index
}

# SRAM CAPTURE REGISTERS
# The read-data nets are held above, so their slew follows their length alone. The timing-driven placer drew the
# capture registers toward their loads, up to 1,118 um from the pins, and four pins of run E ended over the SRAMs'
# 1 ns slew limit at the slow corner. Each register, with any gates between it and its pin, is moved level with the pin
# just beyond the floorplan's 20 um halo and 30 um pin escape, and legalized in place like the video cells above.
proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Cells from a net to the registers that it reaches through at most three gates.
proc capture_cells {net depth} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isCore]} {
      continue
    }
    lappend cells $inst
    if {[is_register $inst] || $depth >= 3} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend cells {*}[capture_cells [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $cells
}

set capture_clearance [ord::microns_to_dbu 52.0]
set capture_registers 0
set uncaptured {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set side [placed_side $macro]
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set cells [capture_cells [$iterm getNet] 0]
    set registers 0
    foreach cell $cells {
      incr registers [is_register $cell]
    }
    if {$registers == 0} {
      lappend uncaptured [$macro getName]/[[$iterm getMTerm] getName]
      continue
    }
    incr capture_registers $registers
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach cell $cells {
      set width [[$cell getMaster] getWidth]
      set height [[$cell getMaster] getHeight]
      switch $side {
        W { set location [list [expr {[$box xMin] - $capture_clearance - $width}] [expr {$pin_y - $height / 2}]] }
        E { set location [list [expr {[$box xMax] + $capture_clearance}] [expr {$pin_y - $height / 2}]] }
        S { set location [list [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $capture_clearance - $height}]] }
        N { set location [list [expr {$pin_x - $width / 2}] [expr {[$box yMax] + $capture_clearance}]] }
        default { error "[$macro getName] has no single pin side" }
      }
      $cell setLocation {*}$location
    }
  }
}
if {[llength $uncaptured] > 0} {
  error "[llength $uncaptured] SRAM read-data pins reach no register, such as [lrange $uncaptured 0 2]"
}
puts "SRAM capture registers: $capture_registers moved beside their read-data pins"

source [file dirname [info script]]/spares.tcl

# REPAIR
estimate_parasitics -placement
repair_design
global_connect

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement
check_supply_pins
foreach net {VDD VSS IOVDD IOVSS} {
  check_power_grid -net $net
}

write_db $pnr_dir/3_place.odb

# REPORTS
set report [open $pnr_dir/3_place.rpt w]

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts $report [format "core area          %10.0f um2" $core_area]
puts $report [format "standard cells     %10d" $cell_count]
puts $report [format "cell area          %10.0f um2" $cell_area]
puts $report [format "macro area         %10.0f um2" $macro_area]
puts $report [format "utilization        %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

estimate_parasitics -placement

# SRAM read-data reach and slew
set farthest 0
set farthest_pin ""
set worst_slew 0.0
set worst_slew_pin ""
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name [$macro getName]/[[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] -> pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] -> load_x load_y
        set distance [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
        if {$distance > $farthest} {
          set farthest $distance
          set farthest_pin $pin_name
        }
      }
    }
    set slew [get_property [sta::find_pin $pin_name] slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $pin_name
    }
  }
}
puts $report [format "SRAM read-data     %10.1f um farthest load (%s)" [microns $farthest] $farthest_pin]
puts $report [format "SRAM read-data     %10.3f ns worst slew (%s, limit 1 ns)" $worst_slew $worst_slew_pin]

if {$timed} {
  puts $report [format "worst setup slack  %10.3f ns (slow corner, 5%% derate)" [expr {[sta::worst_slack_cmd max] * 1e9}]]
  puts $report [format "setup TNS          %10.3f ns" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $pnr_dir/3_place_paths.rpt
  report_checks -path_delay max -group_path_count 1 -format end > $pnr_dir/3_place_groups.rpt
  puts $report "worst setup slack by path group (ideal clocks):"
  set file [open $pnr_dir/3_place_groups.rpt]
  puts $report [string trimright [read $file]]
  close $file
} else {
  puts $report "worst setup slack  not timed: no SDC"
}

# The congestion estimate routes globally once with overflow allowed; the guides are not kept. Five rounds of
# rip-up settle what can be settled: on a trial netlist the stock fifty took 12 minutes and ended no better.
tee -file $pnr_dir/3_place_groute.log [list global_route -allow_congestion -verbose -congestion_iterations [env_or PLACE_GROUTE_ITERATIONS 5] \
  -congestion_report_file $pnr_dir/3_place_congestion.rpt]
set file [open $pnr_dir/3_place_groute.log]
set table 0
foreach line [split [read $file] \n] {
  if {[string match *GRT-0096* $line]} {
    set table 1
  }
  if {$table} {
    puts $report $line
  }
  if {$table && [string match Total* [string trim $line]]} {
    set table 0
  }
}
close $file
close $report
puts [exec cat $pnr_dir/3_place.rpt]

# PICTURE
exec openroad -python -exit -no_init [file dirname [info script]]/picture.py \
  $pnr_dir/3_place.odb $pnr_dir/3_place.png >@ stdout 2>@ stderr
