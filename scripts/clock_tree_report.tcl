source [file join [file dirname [info script]] .. flow common.tcl]

set database [env_or ODB $pnr_dir/final.odb]
set latency_limit 3.5
set skew_limit 0.6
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
exit $failed
