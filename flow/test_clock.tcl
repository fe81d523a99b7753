source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

# SESSION
# Reads a database and one SPEF per corner (TEST_CLOCK_SPEF_SLOW, TEST_CLOCK_SPEF_FAST), or the placement estimate
# where none is given, and prints the test clock's latency behind each clock mux against the core registers'.
read_scene_libraries
read_db $::env(TEST_CLOCK_DB)
define_timing_scenes {func_slow func_fast capture_slow capture_fast}
read_timing_constraints

set slow_spef [env_or TEST_CLOCK_SPEF_SLOW ""]
set fast_spef [env_or TEST_CLOCK_SPEF_FAST ""]
if {$slow_spef ne "" && $fast_spef ne ""} {
  foreach scene [get_scenes] {
    read_spef -corner $scene [expr {[string match *_slow $scene] ? $slow_spef : $fast_spef}]
  }
  puts "test clock parasitics: $slow_spef, $fast_spef"
} else {
  routing_settings
  estimate_parasitics -placement
  puts "test clock parasitics: placement estimate"
}

# NETLIST TRACING
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock pins of the registers and macros below a tree pin, through buffers, clock gates and clock muxes.
proc register_pins {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[is_buffer $inst] || $master in {sg13g2_slgcp_1 sg13g2_mux2_2}} {
    set net [output_net $inst]
    if {$net eq "NULL"} {
      return {}
    }
    set found {}
    foreach load [loads $net] {
      lappend found {*}[register_pins $load]
    }
    return $found
  }
  if {[get_property [sta::find_pin [pin_name $iterm]] is_register_clock]} {
    return [list $iterm]
  }
  return {}
}

# Test inputs of the clock muxes, reached from the core clock pad through buffers and delay cells.
proc mux_test_inputs {net} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_mux2_2" && [[$iterm getMTerm] getName] eq "A1"} {
      lappend found $iterm
    } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend found {*}[mux_test_inputs [output_net $inst]]
    }
  }
  return $found
}

# CLOCK ARRIVALS
# Latest rising edge at a pin in one scene, in ns, as in the tree stage.
proc clock_arrival {iterm scene} {
  set vertex [lindex [[sta::find_pin [pin_name $iterm]] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $scene \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
      set time [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# Earliest, middle and latest arrival over a set of pins.
proc arrival_range {pins scene} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "no clock arrives in $scene at [llength $pins] pins"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list $low [expr {($low + $high) / 2}] $high [llength $times]]
}

# LATENCIES
# The tree stage aligns the middle of each mux's registers with the middle of the core registers below the taps, in
# the capture mode at the slow corner. The functional core clock on the same registers is printed beside it.
set core_pins {}
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]] {
  if {[string match clkbuf_tap_* $inst]} {
    lappend core_pins {*}[register_pins [[[ord::get_db_block] findInst $inst] findITerm A]]
  }
}
set muxes [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} \
  [mux_test_inputs [pad_output_net core_clk]]]
if {![llength $core_pins] || ![llength $muxes]} {
  error "test clock: [llength $core_pins] core register pins and [llength $muxes] mux test inputs found"
}

sta::worst_slack_cmd max
foreach corner {slow fast} {
  lassign [arrival_range $core_pins func_$corner] low middle high count
  puts [format "test clock: %s core registers %d functional %.3f %.3f %.3f" $corner $count $low $middle $high]
  lassign [arrival_range $core_pins capture_$corner] low core_middle high count
  puts [format "test clock: %s core registers %d capture %.3f %.3f %.3f" $corner $count $low $core_middle $high]
  foreach iterm $muxes {
    lassign [arrival_range [register_pins $iterm] capture_$corner] low middle high count
    puts [format "test clock: %s mux %s registers %d input %.3f capture %.3f %.3f %.3f offset %+.3f" $corner \
      [pin_name $iterm] $count [clock_arrival $iterm capture_$corner] $low $middle $high \
      [expr {$middle - $core_middle}]]
  }
}

# Cells between the trunk and each mux's test input, with their delay in each corner.
proc test_chain {iterm} {
  set chain {}
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [string match clkbuf_stop_* [$driver getName]] || ![is_buffer $driver]} {
      return $chain
    }
    set chain [linsert $chain 0 $driver]
    set iterm [$driver findITerm A]
  }
}
foreach corner {slow fast} {
  foreach iterm $muxes {
    foreach inst [test_chain $iterm] {
      set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      puts [format "test clock: %s chain %s %s %s %.3f" $corner [pin_name $iterm] [$inst getName] \
        [[$inst getMaster] getName] [expr {[clock_arrival $output capture_$corner] - \
        [clock_arrival [$inst findITerm A] capture_$corner]}]]
    }
  }
}
