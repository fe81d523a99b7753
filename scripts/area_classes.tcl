source [file join [file dirname [info script]] .. flow common.tcl]

set database [env_or ODB $pnr_dir/final.odb]
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# CLASSES
# First match wins. Instance names come from the flow: the tree stage's clkbuf and clkload cells and its clkbuf_delay
# balancing cells, the hold repair's hold<N>, the repairs' place, wire, fanout, load_slew, max_cap, rebuffer and split
# buffers, the ECO stage's eco_ buffers, and the spare islands' spare_ cells.
set classes {
  spares        {^spare_}
  hold          {^hold[0-9]+$}
  tree_delay    {^clkbuf_delay}
  tree          {^(clkbuf|clkload)}
  repair        {^(place|wire|fanout|load_slew|max_cap|rebuffer|split|input|output|eco_)[a-z_]*[0-9]*$}
  antenna       {^ANTENNA}
}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dllrq_1}

set names {spares hold tree_delay tree repair antenna ties scan logic}
foreach name $names {
  set count($name) 0
  set area($name) 0.0
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  set class ""
  foreach {candidate pattern} $classes {
    if {[regexp $pattern $name]} {
      set class $candidate
      break
    }
  }
  if {$class eq ""} {
    if {[string match sg13g2_tie* [$master getName]]} {
      set class ties
    } elseif {[lsearch -exact $scan_masters [$master getName]] >= 0 || [string match *u_scan_mux* $name]} {
      set class scan
    } else {
      set class logic
    }
  }
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
}

# REPORT
set total 0.0
set total_count 0
foreach name $names {
  set total [expr {$total + $area($name)}]
  incr total_count $count($name)
}
if {$total_count == 0} {
  puts "FAIL: $database holds no standard cell"
  exit 1
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "%-12s %8s %12s %8s %12s" class cells "area (um2)" share "utilization"]
foreach name $names {
  puts [format "%-12s %8d %12.0f %7.2f%% %11.2f%%" $name $count($name) $area($name) \
    [expr {100.0 * $area($name) / $total}] [expr {100.0 * $area($name) / $core_area}]]
}
puts [format "%-12s %8d %12.0f %7.2f%% %11.2f%%" "all cells" $total_count $total 100.0 [expr {100.0 * $total / $core_area}]]
puts [format "%-12s %8s %12.0f %8s %11.2f%%" macros "" $macro_area "" [expr {100.0 * $macro_area / $core_area}]]
puts [format "%-12s %8s %12.0f %8s %11.2f%%" core "" $core_area "" [expr {100.0 * ($total + $macro_area) / $core_area}]]
