source [file join [file dirname [info script]] .. flow common.tcl]

set database [env_or ODB $pnr_dir/final.odb]
set corner [env_or PHASE_CORNER slow]
set spef_dir [env_or SPEF_DIR ""]
set out [env_or PHASE_FILE build/scan/phases_$corner.tsv]
set mode [env_or PHASE_MODE shift]

proc stop {message} {
  puts "SCAN PHASES FAIL: $message"
  exit 1
}

# LIBRARIES AND LAYOUT
set corner_names {
  slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_names $corner]} {
  stop "no corner $corner"
}
lassign [dict get $corner_names $corner] corner_name stdcell_view io_view macro_view
set spef $spef_dir/$corner_name.spef
foreach file [list $database $spef] {
  if {![file exists $file]} {
    stop "no $file"
  }
}
read_liberty $platform_dir/lib/$stdcell_view.lib
read_liberty $platform_dir/lib/$io_view.lib
read_liberty $platform_dir/lib/${bank_master}_$macro_view.lib
read_liberty $sram_dir/lib/${count_master}_$macro_view.lib
read_db $database
read_spef $spef
set block [ord::get_db_block]

# SHIFT OR CAPTURE TIMING
# Nominal delays, without the derates of the mode. scan_en is released from its case analysis, which would otherwise
# stop every gated clock in the timer. The tester's inputs are set far outside the period so that the earliest arrival
# at a pin is the one launched inside the chip. Capture keeps the clock gates' functional enables, so its GATE pins
# are timed and get their own delays.
if {$mode ni {shift capture}} {
  stop "no mode $mode"
}
read_sdc constraints/$mode.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set tester_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "core_clk"} {
    lappend tester_inputs $port
  }
}
set_input_delay -clock test_clk 1000.0 $tester_inputs
report_worst_slack -min -digits 3

proc arrival {pin_name kind} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    stop "no pin $pin_name"
  }
  if {$kind eq "clock"} {
    set value [get_property $pin arrival_max_rise]
  } else {
    set value [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  }
  if {![string is double -strict $value] || abs($value) > 100.0} {
    return ""
  }
  return $value
}

# STORAGE CELLS AND THEIR PINS
# Clock pin and the inputs that move in shift mode, and in capture mode the scan flip-flops' functional inputs too.
set storage {
  sg13g2_sdfrbpq_1 {CLK SCD}
  sg13g2_sdfrbpq_2 {CLK SCD}
  sg13g2_dfrbpq_1  {CLK D}
  sg13g2_dllrq_1   {GATE_N D}
  sg13g2_slgcp_1   {CLK {SCE GATE}}
}
if {$mode eq "capture"} {
  dict set storage sg13g2_sdfrbpq_1 {CLK {D SCD}}
  dict set storage sg13g2_sdfrbpq_2 {CLK {D SCD}}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Earliest launch of the storage cells in the cone behind a net, through any combinational cell. A flip-flop launches
# at its clock pin, so that its clock-to-output delay is part of the wire delay after it. A latch or clock gate
# launches at its output, whose arrival already holds the edge that opens it.
set earliest [dict create]
proc earliest_launch {net} {
  if {$net eq "NULL"} {
    return Inf
  }
  set name [$net getName]
  if {[dict exists $::earliest $name]} {
    return [dict get $::earliest $name]
  }
  dict set ::earliest $name Inf
  set driver [driver_of $net]
  set value Inf
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
      set launch [arrival "[$inst getName]/CLK" clock]
      if {$launch ne ""} {
        set value $launch
      }
    } elseif {[dict exists $::storage $master]} {
      set launch [arrival "[$inst getName]/[[$driver getMTerm] getName]" data]
      if {$launch ne ""} {
        set value $launch
      }
    } elseif {![[$inst getMaster] isPad] && ![[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set value [expr {min($value, [earliest_launch [$iterm getNet]])}]
        }
      }
    }
  }
  dict set ::earliest $name $value
  return $value
}

# Clock arrival at the clock gate whose output reaches a clock pin through the tree's buffers and muxes, or 0 when
# the pin is reached from the pad.
proc upstream_clock {net} {
  if {$net eq "NULL" || [set driver [driver_of $net]] eq "NULL"} {
    return 0.0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master]} {
    return [arrival "[$inst getName]/CLK" clock]
  }
  if {![regexp {^sg13g2_(buf|inv|dlygate|mux2)} $master]} {
    return 0.0
  }
  set found 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "S"} {
      set found [expr {max($found, [upstream_clock [$iterm getNet]])}]
    }
  }
  return $found
}

# PHASES
# Delays that the shift bench puts in front of each pin: the clock pin's arrival less that of its gate, and the delay
# from the launch into each moving input.
set rows {}
set counts [dict create clock 0 input 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $storage $master]} {
    continue
  }
  lassign [dict get $storage $master] clock_pin input_pins
  set name [$inst getName]
  set clock_arrival [arrival $name/$clock_pin clock]
  if {$clock_arrival eq ""} {
    stop "$name/$clock_pin has no test-clock arrival"
  }
  set delay [expr {$clock_arrival - [upstream_clock [[$inst findITerm $clock_pin] getNet]]}]
  if {$delay < 0.0} {
    stop [format "%s/%s is reached %.3f ns before its clock gate" $name $clock_pin [expr {-$delay}]]
  }
  lappend rows [list clock $name $clock_pin $delay]
  dict incr counts clock

  foreach pin $input_pins {
    set input_arrival [arrival $name/$pin data]
    set launch [earliest_launch [[$inst findITerm $pin] getNet]]
    if {$input_arrival eq "" || $launch == Inf} {
      continue
    }
    lappend rows [list input $name $pin [expr {max(0.0, $input_arrival - $launch)}]]
    dict incr counts input
  }
}

file mkdir [file dirname $out]
set stream [open $out w]
foreach row $rows {
  lassign $row kind name pin delay
  puts $stream [format "%s\t%s\t%s\t%.4f" $kind [string map {\\ {}} $name] $pin $delay]
}
close $stream

# GROUPS BEHIND THE SCAN FLIP-FLOPS
# In capture mode, the scan groups of the flip-flops that launch into each scan flip-flop's D pin, by the chain
# report's cell table. A launch from any other storage cell, a macro or a pad counts as "-".
if {$mode eq "capture"} {
  set chain_report [env_or CHAIN_REPORT $pnr_dir/scan_chains.rpt]
  set cone_file [env_or PHASE_CONES [file rootname $out]_cones.tsv]
  if {![file exists $chain_report]} {
    stop "no $chain_report"
  }
  set chain_group [dict create]
  set group_of [dict create]
  set stream [open $chain_report]
  while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] == 6 && [string is integer -strict [lindex $fields 0]]} {
      dict set chain_group [lindex $fields 0] [lindex $fields 1]
    } elseif {[llength $fields] == 5 && [lindex $fields 2] eq "flop"} {
      dict set group_of [lindex $fields 3] [dict get $chain_group [lindex $fields 0]]
    }
  }
  close $stream
  if {[dict size $group_of] == 0} {
    stop "$chain_report lists no scan flip-flop"
  }

  set cone_groups [dict create]
  proc launch_groups {net} {
    if {$net eq "NULL"} {
      return "-"
    }
    set name [$net getName]
    if {[dict exists $::cone_groups $name]} {
      return [dict get $::cone_groups $name]
    }
    dict set ::cone_groups $name ""
    set driver [driver_of $net]
    set found {}
    if {$driver eq "NULL"} {
      set found "-"
    } else {
      set inst [$driver getInst]
      set master [$inst getMaster]
      set instance [string map {\\ {}} [$inst getName]]
      if {[dict exists $::group_of $instance]} {
        set found [dict get $::group_of $instance]
      } elseif {[dict exists $::storage [$master getName]] || [$master isPad] || [$master isBlock]
                || [regexp {^sg13g2_s?df} [$master getName]]} {
        set found "-"
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set found [concat $found [split [launch_groups [$iterm getNet]] ""]]
          }
        }
      }
    }
    set value [join [lsort -unique $found] ""]
    dict set ::cone_groups $name $value
    return $value
  }

  set stream [open $cone_file w]
  set cones 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      continue
    }
    set instance [string map {\\ {}} [$inst getName]]
    if {![dict exists $group_of $instance]} {
      stop "$instance is in no chain of $chain_report"
    }
    puts $stream [format "cone\t%s\t%s\t%s" $instance [dict get $group_of $instance] \
      [launch_groups [[$inst findITerm D] getNet]]]
    incr cones
  }
  close $stream
  puts "phases $corner: launch groups of $cones scan flip-flops written to $cone_file"
}

puts [format "phases %s: %d clock pins and %d inputs from %s, written to %s" $corner [dict get $counts clock] \
  [dict get $counts input] [file tail $spef] $out]
