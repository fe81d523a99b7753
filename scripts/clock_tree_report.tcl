source [file join [file dirname [info script]] .. flow common.tcl]

set database [env_or ODB $pnr_dir/final.odb]
set latency_limit 3.5
set skew_limit 0.6
set duty_limit [env_or CLOCK_DUTY_LIMIT 10.0]  ;# points of the period either side of 50%
set modes {func shift capture}
set corners {slow fast}

# Each mode and corner is timed in a session of its own, since one session mixes the latencies of several corners.
if {![info exists ::env(CLOCK_MODE)]} {
  set failed 0
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CLOCK_MODE) $mode
      set ::env(CLOCK_CORNER) $corner
      if {[catch {exec openroad -no_init -exit [info script] 2>@ stderr} output]} {
        set failed 1
      }
      puts [join [lsearch -all -inline -regexp [split $output \n] {^(mode|FAIL|note|Error|\[ERROR)}] \n]
    }
  }
  puts [expr {$failed ? "CLOCK TREE FAIL" : "CLOCK TREE PASS"}]
  exit $failed
}

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}

# LIBRARIES
set corner_names {
  slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_names $corner] corner_name stdcell_view io_view macro_view
read_liberty $platform_dir/lib/$stdcell_view.lib
read_liberty $platform_dir/lib/$io_view.lib
read_liberty $platform_dir/lib/${bank_master}_$macro_view.lib
read_liberty $sram_dir/lib/${count_master}_$macro_view.lib
read_db $database

# CONSTRAINTS AND PARASITICS
# The limits are nominal figures, so the mode's on-chip variation derates are taken off again.
read_sdc constraints/$mode.sdc
unset_timing_derate
set_propagated_clock [all_clocks]

# Extracted parasitics come from a folder of SPEF files named by corner, as sign-off writes them. Without one the
# placement estimate stands in, which knows no routing.
set spef_dir [env_or SPEF_DIR ""]
if {$spef_dir ne ""} {
  set spef $spef_dir/$corner_name.spef
  if {![file exists $spef]} {
    puts "FAIL: no $spef"
    exit 1
  }
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "note: $mode $corner, $parasitics"

# LATENCY AND SKEW PER CLOCK
# The arrival of the rising source edge at every register and macro clock pin, measured from the clock's pad.
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -clock $clock -clock_pins]
  set earliest {}
  set latest {}
  set unclocked 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  if {$latest eq ""} {
    puts "note: $mode $corner $name reaches no register or macro clock pin"
    continue
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "mode %-7s %-4s clock %-10s sinks %5d latency %6.3f .. %6.3f ns skew %6.3f ns (latest %s, earliest %s)" \
    $mode $corner $name [expr {[llength $sinks] - $unclocked}] [lindex $earliest 0] [lindex $latest 0] $skew \
    [lindex $latest 1] [lindex $earliest 1]]
  if {$unclocked > 0} {
    puts "FAIL: $mode $corner $name has $unclocked clock pins without an arrival"
    set failed 1
  }
  if {[lindex $latest 0] > $latency_limit} {
    puts [format "FAIL: %s %s %s insertion delay %.3f ns is above %.1f ns" $mode $corner $name [lindex $latest 0] $latency_limit]
    set failed 1
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL: %s %s %s skew %.3f ns is above %.1f ns" $mode $corner $name $skew $skew_limit]
    set failed 1
  }
}

# DUTY CYCLE PER CLOCK
# Every clock of the constraints is high for half its period at its pad. The high time at a pin is the falling
# arrival less the rising one, from late and from early arrivals alike. The pins are the register, latch and macro
# clock pins and the clock gates' inputs; a generated clock on an output port is measured at that port's pad.
proc high_time {pin period} {
  set times {}
  foreach {rise fall} {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set rise_time [get_property $pin $rise]
    set fall_time [get_property $pin $fall]
    if {![string is double -strict $rise_time] || ![string is double -strict $fall_time]
        || abs($rise_time) > 1e6 || abs($fall_time) > 1e6} {
      return {}
    }
    set high [expr {fmod($fall_time - $rise_time, $period)}]
    lappend times [expr {$high < 0 ? $high + $period : $high}]
  }
  return $times
}

set gate_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] \
  -filter "lib_pin_name == CLK"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  if {[get_property $clock is_generated]} {
    set pins {}
    foreach source [get_property $clock sources] {
      if {[get_property $source direction] eq "output"} {
        lappend pins {*}[get_pins -quiet -of_objects [get_nets -quiet [get_name $source]] -filter "direction == output"]
      }
    }
  } else {
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $gate_clocks {
      if {$name in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend pins $pin
      }
    }
  }
  set shortest {}
  set longest {}
  set unclocked 0
  foreach pin $pins {
    set times [high_time $pin $period]
    if {![llength $times]} {
      incr unclocked
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$shortest eq "" || $low < [lindex $shortest 0]} {
      set shortest [list $low [get_full_name $pin]]
    }
    if {$longest eq "" || $high > [lindex $longest 0]} {
      set longest [list $high [get_full_name $pin]]
    }
  }
  if {$longest eq ""} {
    puts "FAIL: $mode $corner $name has no clock pin with both edges"
    set failed 1
    continue
  }
  set least [expr {100.0 * [lindex $shortest 0] / $period}]
  set most [expr {100.0 * [lindex $longest 0] / $period}]
  puts [format "mode %-7s %-4s clock %-10s pins  %5d high %6.3f .. %6.3f ns duty %5.1f .. %5.1f %% of %.3f ns\
    (longest %s, shortest %s)" $mode $corner $name [expr {[llength $pins] - $unclocked}] [lindex $shortest 0] \
    [lindex $longest 0] $least $most $period [lindex $longest 1] [lindex $shortest 1]]
  if {$unclocked > 0} {
    puts "FAIL: $mode $corner $name has $unclocked clock pins without both edges"
    set failed 1
  }
  if {$least < 50.0 - $duty_limit || $most > 50.0 + $duty_limit} {
    puts [format "FAIL: %s %s %s duty cycle %.1f .. %.1f %% is outside 50 +- %.1f %%" $mode $corner $name $least $most \
      $duty_limit]
    set failed 1
  }
}
exit $failed
