source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

# CORNERS AND MODES
read_scene_libraries
read_db [env_or CTS_INPUT $pnr_dir/3_scan.odb]
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Setup is repaired in the functional mode at the slow corner, hold in every mode at the fast corner. The tree is
# built and balanced in the functional mode; the test modes get their constraints after it.
set constraints_dir [file dirname $sdc_file]
read_sdc -mode func $constraints_dir/func.sdc
foreach mode {capture shift} {
  sta::set_mode_cmd $mode
}
define_scene func_slow -mode func -liberty [library_names $slow_libs]
define_scene func_fast -mode func -liberty [library_names $fast_libs]
define_scene capture_slow -mode capture -liberty [library_names $slow_libs]
define_scene capture_fast -mode capture -liberty [library_names $fast_libs]
define_scene shift_fast -mode shift -liberty [library_names $fast_libs]
sta::set_cmd_scene [sta::find_scene func_slow]

# The wire parasitics are kept for each scene, so they are set once the scenes exist.
routing_settings

# NETLIST TRACING
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_buffer_master {master} {
  return [string match sg13g2_buf_* [$master getName]]
}

proc is_clock_cell {inst} {
  return [expr {[[$inst getMaster] getName] in {sg13g2_slgcp_1 sg13g2_mux2_2}}]
}



# Sinks of the tree on a net: the first pins below it that are not buffers (clock gates, clock muxes, registers,
# macros and the forwarding chain).
proc tree_sinks {net} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[tree_sinks $next]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Clock pins of the registers and macros below a tree pin, through buffers, clock gates and clock muxes.
proc register_pins {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isPad]} {
    return {}
  }
  if {[is_buffer $inst] || [is_clock_cell $inst]} {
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
  if {[is_register_clock $iterm]} {
    return [list $iterm]
  }
  return {}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_register_clock {iterm} {
  return [get_property [sta::find_pin [pin_name $iterm]] is_register_clock]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}


# CLOCK ARRIVALS
# Latest rising edge at a pin in one scene, in ns; empty where no propagated clock arrives.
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

# Midpoint between the earliest and the latest arrival at a set of pins: branches are aligned on it, which keeps
# the spread of the whole tree smallest.
proc middle_arrival {pins scene} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# GEOMETRY
# The spine is the gap between the two middle columns of bank macros, where the core clock comes down from its pad.
# Bands are the gaps between the macros that stand within 300 um of the spine.
set core [$block getCoreArea]
set west_edge {}
set east_edge {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set box [$inst getBBox]
  lappend banks $box
  if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]} {
    lappend west_edge [$box xMax]
  } else {
    lappend east_edge [$box xMin]
  }
}
set site [ord::microns_to_dbu 0.48]
set spine_x [expr {(([tcl::mathfunc::max {*}$west_edge] + [tcl::mathfunc::min {*}$east_edge]) / 2) / $site * $site}]
set spans {}
foreach box $banks {
  if {[$box xMax] > $spine_x - [ord::microns_to_dbu 300] && [$box xMin] < $spine_x + [ord::microns_to_dbu 300]} {
    lappend spans [list [$box yMin] [$box yMax]]
  }
}
set rows {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if {[llength $rows] && $low <= [lindex $rows end 1] + [ord::microns_to_dbu 20]} {
    lset rows end 1 [expr {max($high, [lindex $rows end 1])}]
  } else {
    lappend rows $span
  }
}
set band_centres {}
for {set index 1} {$index < [llength $rows]} {incr index} {
  lappend band_centres [expr {([lindex $rows [expr {$index - 1}] 1] + [lindex $rows $index 0]) / 2}]
}
set band_centres [lsort -integer -decreasing $band_centres]
set band_names [expr {[llength $band_centres] == 1 ? {middle} : [lrange {north middle south} 0 [expr {[llength $band_centres] - 1}]]}]

# Logic bands run between the macro columns; each band stop gets a tap in the middle of each of them.
set column_spans {}
foreach box $banks {
  lappend column_spans [list [$box xMin] [$box xMax]]
}
set column_spans [lsort -unique -integer -index 0 $column_spans]
set side_names {}
set side_x {}
for {set index 1} {$index < [llength $column_spans]} {incr index} {
  set low [lindex $column_spans [expr {$index - 1}] 1]
  set high [lindex $column_spans $index 0]
  if {$high - $low > [ord::microns_to_dbu 100]} {
    lappend side_x [expr {($low + $high) / 2}]
  }
}
set side_names [lrange {west east} 0 [expr {[llength $side_x] - 1}]]
if {[llength $side_x] > 2 || [llength $side_x] == 0} {
  set side_names {all}
  set side_x [list $spine_x]
}

set row_height [ord::microns_to_dbu 3.78]

proc snap_y {y} {
  set core_y [[[ord::get_db_block] getCoreArea] yMin]
  return [expr {$core_y + ($y - $core_y) / $::row_height * $::row_height}]
}

proc add_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x [snap_y $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# CORE CLOCK TRUNK
# A buffer in the core row nearest the pad takes the clock onto the trunk, which runs down the spine to a stop
# buffer in each band; each stop feeds a tap in the middle of each logic band, and each sink of the pad net moves to
# the nearest tap. In run E the pad net crossed 1,309 um to the first trunk buffer, with 0.70 ns of slew at the
# pad's output, and the trunk buffers drove 1,450 to 1,680 um each on Metal3 to Metal5. A relay buffer beside each
# stop carries the trunk on to the next band, so that no trunk net is longer than the repair's wire limit
# (1,471 um): the repair cannot buffer a held net and stops on one. The trunk nets get no wider rule: routed with
# one, they stopped the ECO stage's incremental detailed route (DRT-0206, their pins not visited) in run G.
# The test inputs of the clock muxes hang on the first stop, so that the test clock reaches the ingress and video
# trees early enough to be delayed onto the core tree's latency.
set trunk_master sg13g2_buf_16
set root_net [pad_output_net core_clk]

set pad_pin ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set pad_pin $iterm
  }
}
lassign [location $pad_pin] entry_x entry_y
set entry_x [expr {min(max($entry_x, [$core xMin] + 20 * $site), [$core xMax] - 40 * $site) / $site * $site}]
set entry_y [expr {min(max($entry_y, [$core yMin]), [$core yMax] - $row_height)}]
set clearance [ord::microns_to_dbu 10]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach box $banks {
    if {$entry_x > [$box xMin] - $clearance && $entry_x < [$box xMax] + $clearance
        && $entry_y > [$box yMin] - $row_height && $entry_y < [$box yMax] + $row_height} {
      if {$entry_x - [$box xMin] < [$box xMax] - $entry_x} {
        set entry_x [expr {([$box xMin] - 2 * $clearance) / $site * $site}]
      } else {
        set entry_x [expr {([$box xMax] + $clearance) / $site * $site}]
      }
    }
  }
}

set tap_names {}
foreach centre $band_centres name $band_names {
  foreach side $side_names x $side_x {
    lappend tap_names ${name}_$side
    set tap_place(${name}_$side) [list $x $centre]
  }
}
foreach name [concat $tap_names test] {
  set tap_sinks($name) {}
}
foreach iterm [loads $root_net] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_mux2_2"} {
    lappend tap_sinks(test) $iterm
    continue
  }
  lassign [location $iterm] x y
  set nearest ""
  foreach name $tap_names {
    lassign $tap_place($name) tap_x tap_y
    set reach [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$nearest eq "" || $reach < $distance} {
      set nearest $name
      set distance $reach
    }
  }
  lappend tap_sinks($nearest) $iterm
}

set trunk_net [add_net clknet_trunk]
set trunk_cells [list [add_buffer clkbuf_trunk $trunk_master $entry_x $entry_y $root_net $trunk_net]]
puts [format "core clock trunk buffer at (%.1f, %.1f) um" [microns $entry_x] [microns $entry_y]]
set trunk_nets [list $trunk_net]
foreach centre $band_centres name $band_names {
  set stop [add_net clknet_stop_$name]
  lappend trunk_nets $stop
  lappend trunk_cells [add_buffer clkbuf_stop_$name $trunk_master $spine_x $centre $trunk_net $stop]
  if {$name eq [lindex $band_names 0]} {
    foreach iterm $tap_sinks(test) {
      $iterm disconnect
      $iterm connect $stop
    }
  }
  if {$name ne [lindex $band_names end]} {
    set relay [add_net clknet_relay_$name]
    lappend trunk_nets $relay
    lappend trunk_cells [add_buffer clkbuf_relay_$name $trunk_master [expr {$spine_x - 10 * $site}] $centre \
      $trunk_net $relay]
    set trunk_net $relay
  }
  set offset 10
  foreach side $side_names {
    set tap [add_net clknet_tap_${name}_$side]
    lassign $tap_place(${name}_$side) tap_x tap_y
    if {$tap_x == $spine_x} {
      set tap_x [expr {$spine_x + $offset * $site}]
      incr offset 10
    }
    set tap_cell [add_buffer clkbuf_tap_${name}_$side $trunk_master $tap_x $centre $stop $tap]
    lappend trunk_cells $tap_cell
    foreach iterm $tap_sinks(${name}_$side) {
      $iterm disconnect
      $iterm connect $tap
    }
    set tap_input(${name}_$side) [$tap_cell findITerm A]
    set tap_net(${name}_$side) $tap
    puts [format "core clock tap %s_%s at y %.1f um: %d sinks" $name $side [microns $centre] \
      [llength $tap_sinks(${name}_$side)]]
  }
}

# MACRO LEAVES
# A bank macro shares its gated clock with its read-data registers. It is taken off that net here and joined to
# the leaf nearest its clock pin once the tree is built, so that the builder does not give it a tree of its own.
set macro_clock {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![is_register_clock $iterm]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [[$driver getMaster] getName] eq "sg13g2_slgcp_1" && [llength [loads $net]] > 1} {
      lappend macro_clock [list $iterm $net]
      $iterm disconnect
    }
  }
}

# CLOCK GATES
# Each clock gate stands at the centre of its loads, and a gate whose loads lie more than 400 um apart (half
# perimeter) gets a copy for each group of them, cut at the widest gaps. The copies share the gate's inputs. In run E
# the tree stage built one tree below each gate, so u_pbuf's control gate took five levels to reach its registers
# across the die, and the write gate of u_unpack ended 1.0 ns below its own clock pin. The gate goes onto the load
# nearest the centre, where the rows are.
proc spread_of {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc spread_groups {items limit} {
  if {[llength $items] < 2 || [spread_of $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [spread_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [spread_groups [lrange $sorted $cut end] $limit]]
}

proc centre_of {items} {
  set count [llength $items]
  return [list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]]
}

set gate_spread [ord::microns_to_dbu 400]
set gate_copies 0
set gate_family [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL" || ![llength [loads $net]]} {
    continue
  }
  set items [lmap iterm [loads $net] {list $iterm {*}[location $iterm]}]
  set groups [spread_groups $items $gate_spread]
  dict set gate_family [$net getName] [list $net]
  set index 0
  foreach group $groups {
    set gate $inst
    if {$index > 0} {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$index]
      foreach pin {GATE SCE CLK} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set copy [add_net [$net getName]_copy$index]
      [$gate findITerm GCLK] connect $copy
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $copy
      }
      dict lappend gate_family [$net getName] $copy
      incr gate_copies
    }
    lassign [centre_of $group] x y
    set nearest ""
    foreach item $group {
      set reach [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$nearest eq "" || $reach < $distance} {
        set nearest $item
        set distance $reach
      }
    }
    $gate setLocation [expr {[lindex $nearest 1] / $site * $site}] [snap_y [lindex $nearest 2]]
    $gate setPlacementStatus PLACED
    incr index
  }
  if {[llength $groups] > 1} {
    puts [format "clock gate %s: loads over %.0f um, %d copies" [$inst getName] [microns [spread_of $items]] \
      [expr {[llength $groups] - 1}]]
  }
}
puts "clock gates: $gate_copies copies added"

# CLOCK NETS
# Every net behind a clock gate or a clock mux gets a tree of its own, the core clock's below its taps.
proc clock_nets_below {net} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_clock_cell $inst] || [is_buffer $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL" && [llength [loads $next]] > 0} {
        if {[is_clock_cell $inst]} {
          lappend found $next
        }
        lappend found {*}[clock_nets_below $next]
      }
    }
  }
  return $found
}

set clock_nets {}
foreach name $tap_names {
  lappend clock_nets $tap_net($name)
}
foreach port {core_clk in_clk vid_refclk} {
  lappend clock_nets {*}[clock_nets_below [pad_output_net $port]]
}
set clock_nets [lsort -unique $clock_nets]
set clock_net_names {}
foreach net $clock_nets {
  lappend clock_net_names [$net getName]
}
puts "clock nets for the tree builder: [llength $clock_net_names]"

detailed_placement
estimate_parasitics -placement

# TREE
# IHP's fanout limit of 8 binds the clock too. Leaves take at most 7 registers, so that a bank macro can join one.
# Buffers every 250 um kept the gated trees two to three stages shallower than every 100 um. The tree gets no wider
# rules: with the bank buses crossing the macro rows, global routing dropped them one net per round of iterations.
clock_tree_synthesis -clk_nets [join $clock_net_names " "] -apply_ndr none \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -distance_between_buffers 250

foreach entry $macro_clock {
  lassign $entry iterm net
  lassign [location $iterm] x y
  set best ""
  set family [expr {[dict exists $gate_family [$net getName]] ? [dict get $gate_family [$net getName]] : [list $net]}]
  foreach sink [concat {*}[lmap member $family {tree_sinks $member}]] {
    set leaf [$sink getNet]
    if {[llength [loads $leaf]] >= 8} {
      continue
    }
    lassign [location $sink] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of [$net getName] has room for [pin_name $iterm]"
  }
  $iterm connect $best
  puts [format "%s joins leaf %s, %.1f um away" [pin_name $iterm] [$best getName] [microns $best_distance]]
}

# FANOUT
# The builder can hang 16 or 32 branches on the root of a small tree. Such loads are split into groups of eight by
# halving along the longer side, each group behind a buffer of the driver's type at its centre.
proc groups_of_eight {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups_of_eight [lrange $sorted 0 [expr {$half - 1}]]] \
    [groups_of_eight [lrange $sorted $half end]]]
}

proc clock_network_nets {net} {
  set found [list $net]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_clock_cell $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[clock_network_nets $next]
      }
    }
  }
  return $found
}

set split 0
foreach port {core_clk in_clk vid_refclk} {
  foreach net [clock_network_nets [pad_output_net $port]] {
    set sinks [loads $net]
    if {[llength $sinks] <= 8} {
      continue
    }
    set items {}
    foreach iterm $sinks {
      lappend items [list $iterm {*}[location $iterm]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    set cell [expr {$driver ne "" && [is_buffer_master $driver] ? [$driver getName] : "sg13g2_buf_16"}]
    foreach group [groups_of_eight $items] {
      set pins [lmap item $group {sta::find_pin [pin_name [lindex $item 0]]}]
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list [microns $x] [microns $y]] \
        -buffer_name clkbuf_split -net_name clknet_split
      incr split
    }
  }
}
puts "fanout splits in the tree: $split buffers"

# LEAF SPREAD
# The builder clusters each gated net's sinks by its own geometry. Where a net's registers lie in several places
# (the bank macros' capture registers beside their columns, registers in the spine's gaps) a leaf reached registers
# up to 1,036 um apart: run D's tree stage had 50 leaves over 200 um, and the far registers of such a leaf saw up to
# 391 ps of clock slew at the typical corner (limit 150 ps). The sinks of a leaf that drives only register and macro
# clock pins are cut at the widest gap along the longer side until each group spreads over at most 150 um (half
# perimeter). Where any group's centre lies over 100 um from the leaf buffer, every group of the leaf gets a buffer
# of its own at its centre, driven from the leaf net, so that every register sees a near buffer's edge and all sinks
# of the leaf sit equally deep. Compact leaves are held to the same reach: run E's worst clock pin (183 ps) sat on a
# leaf whose sinks lay within 30 um of each other, 620 um from its buffer. Nets above the leaves keep their loads: a
# first version hung the new buffers on the leaf buffer's input net and gave that net 0.81 ns of slew on the
# placement estimate.
set spread_limit [ord::microns_to_dbu 150]
set spread_reach [ord::microns_to_dbu 100]
set spread_master sg13g2_buf_8

# A leaf sink: a register's or macro's clock pin, a lockup latch's enable, or a dummy load of the builder.
proc is_leaf_sink {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match clkload* [$inst getName]]
    || ([regexp {^sg13g2_(s?df|dl)} [$master getName]] && [[$iterm getMTerm] getName] in {CLK GATE GATE_N})}]
}

set spread_leaves 0
set spread_buffers 0
foreach port {core_clk in_clk vid_refclk} {
  foreach net [clock_network_nets [pad_output_net $port]] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set sinks [loads $net]
    if {$driver eq "" || ![is_buffer_master [$driver getMaster]] || $driver in $trunk_cells || [llength $sinks] < 2} {
      continue
    }
    if {[llength [lsearch -all -inline [lmap iterm $sinks {is_leaf_sink $iterm}] 0]]} {
      continue
    }
    set items [lmap iterm $sinks {list $iterm {*}[location $iterm]}]
    set spread [spread_of $items]
    set groups [spread_groups $items $spread_limit]
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    foreach group $groups {
      lassign [centre_of $group] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $spread_reach} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    set added 0
    foreach group $groups {
      lassign [centre_of $group] x y
      set pins [lmap item $group {sta::find_pin [pin_name [lindex $item 0]]}]
      insert_buffer -buffer_cell $spread_master -load_pins $pins -location [list [microns $x] [microns $y]] \
        -buffer_name clkbuf_spread -net_name clknet_spread
      incr added
    }
    incr spread_buffers $added
    incr spread_leaves
    puts [format "leaf %s: sinks over %.0f um, %d groups, %d buffers" [$net getName] [microns $spread] \
      [llength $groups] $added]
  }
}
puts "spread leaves: $spread_leaves cut, $spread_buffers buffers added"

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# BALANCING
# The builder balances each net on its own, so the latency below each clock gate, mux and tap is evened out here
# with delay cells in front of the early ones, at the slow corner. The stage delays are upper bounds, so that each
# pass stays below its target and the next one adds the rest.
set balance_scene func_slow
set latency_tolerance 0.06
set delay_cells {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd1_1 0.28 sg13g2_buf_2 0.15}  ;# cell, stage delay in ns
set delay_count 0

# Latency of the registers below a tree pin. The test input of a clock mux carries no clock in the functional
# mode, so its latency is the arrival at that input plus the latency below the mux from its functional input.
proc sink_latency {iterm} {
  set pins [register_pins $iterm]
  if {![llength $pins]} {
    return ""
  }
  set latency [middle_arrival $pins $::balance_scene]
  set inst [$iterm getInst]
  if {$latency ne "" && [[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
    set test_arrival [clock_arrival $iterm $::balance_scene]
    set functional_arrival [clock_arrival [$inst findITerm A0] $::balance_scene]
    set latency [expr {$latency - $functional_arrival + $test_arrival}]
  }
  return $latency
}

proc add_delay {iterm amount} {
  lassign [location $iterm] x y
  set location [list [microns $x] [microns $y]]
  set pin [sta::find_pin [pin_name $iterm]]
  foreach {cell stage} $::delay_cells {
    set count [expr {int($amount / $stage)}]
    for {set step 0} {$step < $count} {incr step} {
      incr ::delay_count
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name clkbuf_delay \
        -net_name clknet_delay]
      set pin [sta::find_pin [get_full_name $buffer]/A]
    }
    set amount [expr {$amount - $count * $stage}]
  }
  if {$amount > $::latency_tolerance} {
    incr ::delay_count
    insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name clkbuf_delay \
      -net_name clknet_delay
  }
}

# Raises every sink below a net to the latest of them. Each target is kept from the first pass, so that a delay
# which overshoots does not pull the rest up in the next one.
proc balance_sinks {net} {
  sta::worst_slack_cmd max
  set found {}
  foreach sink [tree_sinks $net] {
    set latency [sink_latency $sink]
    if {$latency ne ""} {
      lappend found [list $sink $latency]
    }
  }
  if {![llength $found]} {
    return 0
  }
  set name [$net getName]
  if {![info exists ::net_target($name)]} {
    set ::net_target($name) [tcl::mathfunc::max {*}[lmap entry $found {lindex $entry 1}]]
  }
  set added 0
  foreach entry $found {
    lassign $entry sink latency
    set amount [expr {$::net_target($name) - $latency}]
    if {$amount > $::latency_tolerance} {
      add_delay $sink $amount
      incr added
      puts [format "  delay %.3f ns before %s" $amount [pin_name $sink]]
    }
  }
  return $added
}

set mux_nets {}
foreach iterm $tap_sinks(test) {
  lappend mux_nets [output_net [$iterm getInst]]
}
for {set pass 1} {$pass <= 4} {incr pass} {
  set added 0
  foreach net $mux_nets {
    incr added [balance_sinks $net]
  }
  foreach name $tap_names {
    incr added [balance_sinks $tap_net($name)]
  }
  estimate_parasitics -placement

  # The taps against each other, then the clock muxes' test inputs against the taps.
  sta::worst_slack_cmd max
  set pending {}
  foreach name $tap_names {
    set latency [sink_latency $tap_input($name)]
    lappend pending $tap_input($name) $latency
    puts [format "tap %s: %.3f ns" $name $latency]
  }
  foreach iterm $tap_sinks(test) {
    lappend pending $iterm [sink_latency $iterm]
  }
  if {$pass == 1} {
    set target [tcl::mathfunc::max {*}[lmap name $tap_names {sink_latency $tap_input($name)}]]
  }
  foreach {iterm latency} $pending {
    if {$target - $latency > $latency_tolerance} {
      add_delay $iterm [expr {$target - $latency}]
      incr added
    }
  }
  estimate_parasitics -placement
  puts [format "balancing pass %d: %d delays, target %.3f ns" $pass $added $target]
  if {$added == 0} {
    break
  }
}
puts "delay cells in the tree: $delay_count"
detailed_placement

# The repairs below leave the trunk as built.
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
}

# CONSTRAINTS AFTER THE TREE
# The test modes get their constraints now that the tree is built. read_sdc -mode only selects a mode that it
# creates, so each mode is selected through one of its scenes.
foreach {mode scene} {capture capture_slow shift shift_fast} {
  sta::set_cmd_scene [sta::find_scene $scene]
  read_sdc $constraints_dir/$mode.sdc
}
foreach scene {func_slow capture_slow shift_fast} {
  sta::set_cmd_scene [sta::find_scene $scene]
  set_propagated_clock [all_clocks]
}
sta::set_cmd_scene [sta::find_scene func_slow]
estimate_parasitics -placement
check_shift_clocks shift_fast

# TEST CLOCK
# The clock muxes' test inputs are balanced again in the capture mode, where the test clock passes them: the pass
# above reaches them only through their functional input's latency. In run E the video registers, behind the video
# mux, took the test clock 1.03 ns before the latest core register at the slow corner on sign-off's extraction.
set core_pins {}
foreach name $tap_names {
  lappend core_pins {*}[register_pins $tap_input($name)]
}
for {set pass 1} {$pass <= 3} {incr pass} {
  sta::worst_slack_cmd max
  set test_target [middle_arrival $core_pins capture_slow]
  set added 0
  foreach iterm $tap_sinks(test) {
    set latency [middle_arrival [register_pins $iterm] capture_slow]
    if {$latency ne "" && $test_target - $latency > $latency_tolerance} {
      add_delay $iterm [expr {$test_target - $latency}]
      incr added
      puts [format "test clock: delay %.3f ns before %s" [expr {$test_target - $latency}] [pin_name $iterm]]
    }
  }
  estimate_parasitics -placement
  if {$added == 0} {
    break
  }
}

# REPAIR
repair_clock_nets
estimate_parasitics -placement

# The video interface is kept out of the repairs. The forwarded clock reaches the vid_clk port as data, and with both
# corners loaded its latency mixes them (slow data against a fast clock edge), so the repairs would chase misses that
# do not exist and put hold buffers into the video tree. The interface is timed with one corner loaded, as sign-off
# does; these exceptions live in this session only. The clock network is held as built.
foreach {scene ports} {func_slow {vid_clk vid_data[*]} capture_slow vid_clk shift_fast vid_clk} {
  sta::set_cmd_scene [sta::find_scene $scene]
  set_false_path -to [get_ports $ports]
}
sta::set_cmd_scene [sta::find_scene func_slow]


foreach port {core_clk in_clk vid_refclk} {
  set net [pad_output_net $port]
  $net setDoNotTouch 0
  hold_clock_network $net
}




repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
if {[remove_buffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
}
repair_timing -hold -hold_margin 0.08

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# SPARE CELLS
# The spare flip-flops cannot be held while the tree is built, so the stage stops unless the repairs have left every
# spare as planned and each flip-flop on a leaf buffer of the core clock tree.
source [file dirname [info script]]/spare_plan.tcl
set spare_problems [spare_problems]
set spare_flops [dict create]
set spare_leaves {}
dict for {island cells} [spare_cells] {
  foreach cell $cells {
    lassign $cell type master inst
    if {$type ne "flop"} {
      continue
    }
    dict incr spare_flops $master
    set leaf [[$inst findITerm CLK] getNet]
    set net $leaf
    set depth 0
    set leaf_buffer ""
    while {$net ne "NULL" && $net ne $root_net} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![is_buffer $driver]} {
        set net NULL
        break
      }
      if {$leaf_buffer eq ""} {
        set leaf_buffer $driver
      }
      set net [[$driver findITerm A] getNet]
      incr depth
    }
    if {$net eq "NULL" || $leaf_buffer eq "" || $leaf_buffer in $trunk_cells} {
      lappend spare_problems "[$inst getName] is not on a leaf of the core clock tree"
      continue
    }
    lappend spare_leaves [$leaf getName]
    puts [format "spare flip-flop %s (%s): leaf %s of %s, %d buffers below the core clock pad" [$inst getName] \
      $master [$leaf getName] [$leaf_buffer getName] $depth]
  }
}
if {[llength $spare_problems] > 0} {
  error "spare cells: [llength $spare_problems] problems, such as [lrange $spare_problems 0 4]"
}
set spare_count [llength [join [dict values [spare_cells]]]]
puts "spare cells: $spare_count present as planned in [dict size [spare_cells]] islands, gates and ties dont_touch"
puts "spare flip-flops: [tcl::mathop::+ {*}[dict values $spare_flops]] present and unresized ($spare_flops), each on a\
  leaf of the core clock tree ([llength [lsort -unique $spare_leaves]] leaves)"

write_db $pnr_dir/4_cts.odb

# REPORTS
# Latency of each clock at its registers, in each scene.
proc clock_spread {scene} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $scene \\S+ (\\S+) \\^ \\(clock prop\\)" [$path tag] -> clock]} {
        dict lappend found $clock [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  return $found
}

set report [open $pnr_dir/4_cts.rpt w]
puts $report "clock latency at the registers, from the clock pad (ns)"
puts $report [format "%-14s %-12s %6s %7s %7s %7s %7s" scene clock registers min mean max skew]
foreach scene {func_slow func_fast capture_slow capture_fast shift_fast} {
  dict for {clock times} [clock_spread $scene] {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-14s %-12s %6d %7.3f %7.3f %7.3f %7.3f" $scene $clock [llength $times] $low $mean $high \
      [expr {$high - $low}]]
  }
}
puts $report ""
puts $report [format "%-14s %9s %9s %9s %9s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene {func_slow func_fast capture_slow capture_fast shift_fast} {
  puts $report [format "%-14s %9.3f %9.3f %9.3f %9.3f" $scene \
    [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min] * 1e9}]]
}
puts $report "\nThe video ports are left untimed here: the forwarded clock is judged with one corner loaded."

# Cell area of the tree (builder, trunk, splits and delays) and of the hold buffers, against all standard cells.
foreach kind {all tree hold} {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set kinds all
  if {[regexp {^clk(buf|load)} [$inst getName]]} {
    lappend kinds tree
  } elseif {[regexp {^hold[0-9]} [$inst getName]]} {
    lappend kinds hold
  }
  foreach kind $kinds {
    incr count($kind)
    set area($kind) [expr {$area($kind) + $cell_area}]
  }
}
puts $report ""
foreach {kind label} {all "standard cells" tree "clock tree" hold "hold buffers"} {
  puts $report [format "%-16s %6d cells %10.0f um2 %5.1f %%" $label $count($kind) $area($kind) \
    [expr {100.0 * $area($kind) / $area(all)}]]
}
close $report
puts [exec cat $pnr_dir/4_cts.rpt]

set paths [open $pnr_dir/4_cts_paths.rpt w]
close $paths
foreach {scene delay} {func_slow max func_fast min capture_fast min shift_fast min} {
  report_checks -scenes $scene -path_delay $delay -group_path_count 3 -format end >> $pnr_dir/4_cts_paths.rpt
}
report_checks -scenes func_slow -path_delay max -group_path_count 1 -format full_clock_expanded \
  >> $pnr_dir/4_cts_paths.rpt
