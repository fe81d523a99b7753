# TIMING SESSION
# Corners, modes and constraints shared by the stages that repair timing. Setup is judged in the functional mode at
# the slow corner, hold in every mode at the fast corner.
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $platform_dir/lib/${bank_master}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${count_master}_fast_1p32V_m55C.lib]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc read_scene_libraries {} {
  foreach lib [concat $::slow_libs $::fast_libs] {
    read_liberty $lib
  }
}

proc library_names {files} {
  set names {}
  foreach file $files {
    lappend names [file rootname [file tail $file]]
  }
  return $names
}

proc define_timing_scenes {scenes} {
  foreach mode {func capture shift} {
    sta::set_mode_cmd $mode
  }
  foreach scene $scenes {
    lassign [split $scene _] mode corner
    set libs [expr {$corner eq "slow" ? $::slow_libs : $::fast_libs}]
    define_scene $scene -mode $mode -liberty [library_names $libs]
  }
  sta::set_cmd_scene [sta::find_scene [lindex $scenes 0]]
}

# Each mode's constraints go to its scenes. The video interface stays out of the repairs, since with both corners
# loaded the forwarded clock's latency mixes them; it is judged with one corner loaded, as sign-off does. These
# exceptions live in the session only.
proc read_timing_constraints {} {
  set constraints_dir [file dirname $::sdc_file]
  set scenes [get_scenes]
  foreach mode {func capture shift} {
    set scene [lsearch -inline $scenes ${mode}_*]
    if {$scene eq ""} {
      continue
    }
    sta::set_cmd_scene [sta::find_scene $scene]
    read_sdc $constraints_dir/$mode.sdc
  }
  foreach scene $scenes {
    sta::set_cmd_scene [sta::find_scene $scene]
    set_propagated_clock [all_clocks]
  }
  foreach {mode ports} {func {vid_clk vid_data[*]} capture vid_clk shift vid_clk} {
    set scene [lsearch -inline $scenes ${mode}_*]
    if {$scene ne ""} {
      sta::set_cmd_scene [sta::find_scene $scene]
      set_false_path -to [get_ports $ports]
    }
  }
  sta::set_cmd_scene [sta::find_scene func_slow]
}

# SHIFT CLOCKS
# Every scan flip-flop must see the test clock in the shift scene, or its hold is never repaired there. The check stops
# the stage on any that the constraints leave unclocked.
proc check_shift_clocks {scene} {
  sta::set_cmd_scene [sta::find_scene $scene]
  set flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdfrbp*" *]
  set unclocked {}
  foreach pin [get_pins -quiet -of_objects $flops -filter "lib_pin_name == CLK"] {
    if {[llength [get_property $pin clocks]] == 0} {
      lappend unclocked [get_full_name $pin]
    }
  }
  sta::set_cmd_scene [sta::find_scene func_slow]
  set total [llength $flops]
  puts "shift clocks: [expr {$total - [llength $unclocked]}] of $total scan flip-flops clocked in $scene"
  if {$total == 0} {
    error "no scan flip-flops in the shift scene"
  }
  if {[llength $unclocked] > 0} {
    error "[llength $unclocked] scan flip-flops unclocked in $scene, such as [lrange $unclocked 0 2]"
  }
}

# Worst slack in ns over every scene.
proc worst_slack {min_max} {
  set worst 1e30
  foreach scene [get_scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e9)}]
  }
  return $worst
}

# NETLIST TRACING
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc pad_output_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  error "port $port has no input pad"
}

# Clock gates and clock muxes stay free: the repairs may need to buffer their enable and select inputs, and a buffer
# cannot be put in front of a pin of a held cell (RSZ-3006).
proc hold_clock_network {net} {
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    return
  }
  $net setDoNotTouch 1
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      $inst setDoNotTouch 1
      hold_clock_network [output_net $inst]
    } elseif {[regexp {^sg13g2_(slgcp|mux2_2)} $master]} {
      hold_clock_network [output_net $inst]
    }
  }
}

# repair_timing can string dozens of buffers on one net and then fail on the path, so any chain of four or more is
# taken out again.
proc remove_buffer_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || [chained_driver $inst] ne ""} {
      continue
    }
    set chain [list [$inst getName]]
    set current $inst
    while {[set next [chained_load $current]] ne ""} {
      set current $next
      lappend chain [$current getName]
    }
    if {[llength $chain] >= 4} {
      lappend chains {*}$chain
    }
  }
  # remove_buffers without names strips every buffer, the clock tree too.
  if {[llength $chains] > 0} {
    remove_buffers {*}$chains
  }
  puts "buffer chains removed: [llength $chains] cells"
  return [llength $chains]
}

# The rebuffer cell that a rebuffer cell alone drives, or the one that drives it alone.
proc chained_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
        return [lindex $loads 0]
      }
    }
  }
  return ""
}

proc chained_driver {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]] \
        && [chained_load [$iterm getInst]] eq $inst} {
      return [$iterm getInst]
    }
  }
  return ""
}

