source [file dirname [info script]]/common.tcl

# DATABASE
# The flow sources this script with its placed database loaded. On its own it reads SCAN_DB, and it writes SCAN_OUT_DB
# when that is set.
if {[ord::get_db_block] eq "NULL"} {
  read_db [env_or SCAN_DB $pnr_dir/2_place.odb]
  read_libraries
}
set db [ord::get_db]
set block [ord::get_db_block]

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set gate_master sg13g2_slgcp_1
set lockup_master sg13g2_dllrq_1
set tie_master sg13g2_tiehi
set group_chains {0 {0 1 2} 1 {3 4 5} 2 {6 7}}
set group_names {0 A 1 B 2 C}
set group_limit 40.0

# NET TRACING
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[dict exists $::scan_twin $master] || $master in [dict values $::scan_twin]}]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The clock gate that drives a register, through any buffers or inverters of a clock tree.
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::gate_master} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      break
    }
    set net [lindex [input_nets $inst] 0]
  }
  error "[$flop getName] is clocked by no clock gate"
}

# The registers in the logic cone that drives a net, found backwards through gates up to registers and pads.
proc source_flops {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {![[$inst getMaster] isPad]} {
      lappend pending {*}[input_nets $inst]
    }
  }
  return $found
}

# The core-side net of the pad on a port.
proc pad_net {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  error "port $port has no pad"
}

# GROUPS OF THE CLOCK GATES
# A gate's SCE net is one of the shift enables of scan_stagger, which comes from one bit of its ring register.
set gate_group [dict create]
set stagger_prefix ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master} {
    continue
  }
  set rings {}
  foreach flop [source_flops [[$inst findITerm SCE] getNet]] {
    if {[regexp {^(.*)ring\\?\[([0-9])\\?\]_reg$} [$flop getName] -> prefix index]} {
      lappend rings $index
      set stagger_prefix $prefix
    }
  }
  if {[llength [lsort -unique $rings]] != 1} {
    error "[$inst getName]: SCE traces to ring bits {$rings}"
  }
  dict set gate_group [$inst getName] [lindex $rings 0]
}
puts "scan: [dict size $gate_group] clock gates, shift enables from ${stagger_prefix}ring"

# GROUP MOVES
# The RTL's groups give chains 6 and 7 (group C) 557 flip-flops each and chains 3 to 5 (group B) 491, which sets the
# shift length 8% above the mean chain. Two 40-register gates of out_fmt, placed beside group B's lifting registers,
# therefore shift with group B, which brings every chain within 1% of the mean. A moved gate takes the shift enable
# of the nearest gate already in its new group; the stage's repair buffers that net again.
set moved_gates {u_core.u_out.u_cg_luma.u_cell 1 u_core.u_out.u_cg_second.u_cell 1}
dict for {name group} $moved_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL" || ![dict exists $gate_group $name]} {
    error "scan: no clock gate $name to move"
  }
  set best ""
  set best_distance inf
  dict for {other other_group} $gate_group {
    if {$other_group == $group && ![dict exists $moved_gates $other]} {
      set gap [distance [$gate getLocation] [[$block findInst $other] getLocation]]
      if {$gap < $best_distance} {
        set best $other
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    error "scan: group $group has no clock gate to take its shift enable from"
  }
  set enable [$gate findITerm SCE]
  set old_net [$enable getNet]
  $enable disconnect
  $enable connect [[[$block findInst $best] findITerm SCE] getNet]

  # A buffer of the old enable tree that is left without loads goes, up to the first net that still has some.
  while {$old_net ne "NULL"} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [driver_of $old_net]
    if {$loads > 0 || $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set input_net [lindex [input_nets $buffer] 0]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
  dict set gate_group $name $group
  puts "scan: [string map {\\ {}} $name] moved to group [dict get $group_names $group]"
}

# SCAN FLIP-FLOPS
# Every register but the stagger ring and the spare flip-flops, which run on the ungated clock and stay out of the
# chains.
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_flop $inst] && ![string match "${stagger_prefix}*" $name] && ![string match spare_* $name]} {
    lappend flops $inst
  }
}

set scan_enable [pad_net scan_en p2c]
set placed 0
foreach flop $flops {
  set name [$flop getName]
  set gate [clock_gate_of $flop]
  set flop_gate($name) [$gate getName]
  set flop_group($name) [dict get $gate_group [$gate getName]]
  if {[$flop isPlaced]} {
    incr placed
  }
}
set use_location [expr {$placed == [llength $flops]}]
if {!$use_location} {
  puts "scan: only $placed of [llength $flops] registers are placed, so chains follow the register names"
}

# The flip-flop master has no scan pins, so each register is rebuilt on its twin with the same name, place and nets.
set replaced {}
foreach flop $flops {
  set name [$flop getName]
  set twin [$db findMaster [dict get $scan_twin [[$flop getMaster] getName]]]
  set location [$flop getLocation]
  set status [$flop getPlacementStatus]
  set orient [$flop getOrient]
  set pins {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {[[$scan_flop findITerm Q] getNet] eq "NULL"} {
    [$scan_flop findITerm Q] connect [odb::dbNet_create $block "${name}_q"]
  }
  lappend replaced $name
}
puts "scan: [llength $replaced] registers on scan flip-flops"

# SYNCHRONIZER PAIRS
# A first stage is followed by its own second stage in the chain, so that its output feeds that flip-flop alone.
set next_stage [dict create]
foreach name $replaced {
  if {![string match *.meta_reg $name]} {
    continue
  }
  set stages {}
  foreach iterm [[[[$block findInst $name] findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [is_flop [$iterm getInst]]} {
      lappend stages [[$iterm getInst] getName]
    }
  }
  if {[llength $stages] != 1} {
    error "$name: first stage feeds [llength $stages] registers"
  }
  dict set next_stage $name [lindex $stages 0]
}
set second_stages [dict values $next_stage]

# ORDER
proc position {name} {
  return [[[ord::get_db_block] findInst $name] getLocation]
}

# Nearest neighbour from a start point; each item is a list of registers kept in order.
proc nearest_order {items start} {
  set order {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set gap [distance $here [position [lindex $item 0]]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order {*}$item
    set here [position [lindex $item end]]
  }
  return $order
}

proc centre {names} {
  set x 0
  set y 0
  foreach name $names {
    lassign [position $name] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# Registers of one gate stay together, so that a chain changes clock tree only between gates.
set start [[[driver_of [pad_net {in_data[0]} p2c]] getInst] getLocation]
set group_order [dict create]
dict for {group chains} $group_chains {
  set members [dict create]
  foreach name $replaced {
    if {$flop_group($name) == $group && $name ni $second_stages} {
      set item [list $name]
      if {[dict exists $next_stage $name]} {
        lappend item [dict get $next_stage $name]
      }
      dict lappend members $flop_gate($name) $item
    }
  }
  set order {}
  if {$use_location} {
    set here $start
    set gates [dict keys $members]
    while {[llength $gates] > 0} {
      set best ""
      set best_distance inf
      foreach gate $gates {
        set gap [distance $here [centre [concat {*}[dict get $members $gate]]]]
        if {$gap < $best_distance} {
          set best $gate
          set best_distance $gap
        }
      }
      set gates [lsearch -all -inline -not -exact $gates $best]
      set segment [nearest_order [dict get $members $best] $here]
      lappend order {*}$segment
      set here [position [lindex $segment end]]
    }
  } else {
    foreach gate [lsort -dictionary [dict keys $members]] {
      foreach item [lsort -dictionary -index 0 [dict get $members $gate]] {
        lappend order {*}$item
      }
    }
  }
  dict set group_order $group $order
}

# CHAINS
# Equal shares of each group's order; a cut that would end a chain on a first stage moves by one register.
set chain_flops [dict create]
dict for {group chains} $group_chains {
  set order [dict get $group_order $group]
  set left [llength $order]
  set first 0
  set count [llength $chains]
  foreach chain $chains {
    set length [expr {($left + $count - 1) / $count}]
    set last [expr {$first + $length - 1}]
    if {$count > 1 && [dict exists $next_stage [lindex $order $last]]} {
      incr last [expr {$length * $count > $left ? -1 : 1}]
    }
    dict set chain_flops $chain [lrange $order $first $last]
    set left [expr {$left - ($last - $first + 1)}]
    set first [expr {$last + 1}]
    incr count -1
  }
}

# CHAIN START
# In the functional mode the path from a scan input pad to its chain's first register is a crossing into the core
# clock, bounded by one core period that counts from the ingress data's input delay. Each chain is therefore rotated
# to start at its register nearest the pad. A second stage never starts a chain, so synchronizer pairs stay together.
dict for {chain flops} $chain_flops {
  set pad [[driver_of [pad_net "in_data\[$chain\]" p2c]] getInst]
  set pad_position [$pad getLocation]
  set best 0
  set best_distance inf
  set index 0
  foreach name $flops {
    if {$name ni $second_stages} {
      set gap [distance $pad_position [position $name]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    incr index
  }
  dict set chain_flops $chain [concat [lrange $flops $best end] [lrange $flops 0 [expr {$best - 1}]]]
  puts [format "scan: chain %d starts %.0f um from its input pad" $chain [microns $best_distance]]
}

# STITCHING
# A lockup latch, open while the launching clock is low, joins registers of different clock gates: the next register
# then sees the data half a test clock later, whatever the skew between the two trees.
set lockup [$db findMaster $lockup_master]
set tie [$db findMaster $tie_master]
set chain_entries [dict create]
set chain_lockups [dict create]
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set names [dict get $chain_flops $chain]
  set previous ""
  set source [pad_net "in_data\[$chain\]" p2c]
  set entries {}
  set lockups 0
  foreach name $names {
    set flop [$block findInst $name]
    if {$previous ne "" && $flop_gate($previous) ne $flop_gate($name)} {
      set latch_name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup $latch_name]
      set tie_cell [odb::dbInst_create $block $tie "${latch_name}_tie"]
      set tie_net [odb::dbNet_create $block "${latch_name}_reset"]
      set latch_net [odb::dbNet_create $block "${latch_name}_q"]
      set previous_flop [$block findInst $previous]
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$tie_cell findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm Q] connect $latch_net
      if {[$previous_flop isPlaced]} {
        foreach cell [list $latch $tie_cell] {
          $cell setLocation {*}[$previous_flop getLocation]
          $cell setPlacementStatus PLACED
        }
      }
      lappend entries [list lockup $latch_name $flop_gate($previous)]
      set source $latch_net
      incr lockups
    }
    [$flop findITerm SCD] connect $source
    lappend entries [list flop $name $flop_gate($name)]
    set source [[$flop findITerm Q] getNet]
    set previous $name
  }

  # The scan output mux in front of the vid_data pad takes the chain end in place of the RTL's tie.
  set pad_input [pad_net "vid_data\[$chain\]" c2p]
  set mux [[driver_of $pad_input] getInst]
  while {[regexp {^sg13g2_buf} [[$mux getMaster] getName]]} {
    set mux [[driver_of [lindex [input_nets $mux] 0]] getInst]
  }
  if {![string match sg13g2_mux2* [[$mux getMaster] getName]]} {
    error "vid_data\[$chain\] is driven by [$mux getName], no scan output mux"
  }
  set scan_pin [$mux findITerm A1]
  set old_net [$scan_pin getNet]
  $scan_pin disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set old_driver [[lindex [$old_net getITerms] 0] getInst]
    if {[[$old_driver getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $old_net
    }
  }
  $scan_pin connect $source

  dict set chain_entries $chain $entries
  dict set chain_lockups $chain $lockups
}

# REPORT
set total [llength $replaced]
set report_file [env_or SCAN_REPORT $pnr_dir/scan_chains.rpt]
set report [open $report_file w]
puts $report "# Scan chains written by flow/scan.tcl, each from its scan input to its scan output."
puts $report ""
puts $report "group\tchains\tflops\tshare_pct"
set over {}
dict for {group chains} $group_chains {
  set flops_in_group [llength [dict get $group_order $group]]
  set share [expr {100.0 * $flops_in_group / $total}]
  puts $report [format "%s\t%s\t%d\t%.1f" [dict get $group_names $group] [join $chains ,] $flops_in_group $share]
  puts [format "scan: group %s %d flops, %.1f%%" [dict get $group_names $group] $flops_in_group $share]
  if {$share > $group_limit} {
    lappend over [dict get $group_names $group]
  }
}
puts $report ""
puts $report "chain\tgroup\tlength\tlockups\tscan_in\tscan_out"
dict for {group chains} $group_chains {
  foreach chain $chains {
    set length [llength [dict get $chain_flops $chain]]
    puts $report "$chain\t[dict get $group_names $group]\t$length\t[dict get $chain_lockups $chain]\tin_data\[$chain\]\tvid_data\[$chain\]"
    puts "scan: chain $chain, group [dict get $group_names $group], $length flops, [dict get $chain_lockups $chain] lockup latches"
  }
}
puts $report ""
puts $report "chain\tposition\tkind\tinstance\tclock_gate"
dict for {chain entries} $chain_entries {
  set index 0
  foreach entry $entries {
    puts $report "$chain\t$index\t[string map {\\ {}} [join $entry \t]]"
    incr index
  }
}
close $report

if {[llength $over] > 0} {
  error "scan: group [join $over {, }] holds more than $group_limit% of the scan flip-flops"
}

if {[info exists ::env(SCAN_OUT_DB)]} {
  write_db $::env(SCAN_OUT_DB)
}
