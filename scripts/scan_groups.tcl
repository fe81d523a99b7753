source [file join [file dirname [info script]] .. flow common.tcl]

set database [env_or ODB $pnr_dir/final.odb]
set group_limit 40.0
set group_names {A B C}
set group_chains {A 3 B 3 C 2}
set balance_limit 2.0

if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_storage {inst} {
  return [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [[$inst getMaster] getName]]
}

# SHIFT EDGE OF EACH CLOCK GATE
# scan_stagger resets its ring to 001 and rotates it upward, so ring bit 0 enables the first shift edge (group A),
# bit 1 the second and bit 2 the third. The logic cone of a gate's SCE is searched back to registers and pads.
set failures 0
set gate_group [dict create]
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set bits {}
  set pending [list [[$gate findITerm SCE] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {u_stagger\.ring\\?\[([0-9])\\?\]_reg$} [$inst getName] -> bit]} {
      lappend bits $bit
    } elseif {![is_storage $inst] && ![[$inst getMaster] isPad] && ![[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  set bits [lsort -unique $bits]
  if {[llength $bits] != 1 || $bits > 2} {
    puts "FAIL: [$gate getName] has SCE from stagger ring bits {$bits}"
    incr failures
    continue
  }
  dict set gate_group [$gate getName] [lindex $group_names $bits]
}

# SCAN FLIP-FLOPS PER EDGE
# Each scan flip-flop is followed back from its clock pin through the buffers and inverters of the tree to its gate.
set count [dict create A 0 B 0 C 0]
set total 0
foreach flop [$block getInsts] {
  set scan_enable [$flop findITerm SCE]
  if {$scan_enable eq "NULL" || [string match sg13g2_slgcp_* [[$flop getMaster] getName]]} {
    continue
  }
  incr total
  set net [[$flop findITerm CLK] getNet]
  set group ""
  while {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $gate_group [$inst getName]]} {
      set group [dict get $gate_group [$inst getName]]
      break
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      break
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$group eq ""} {
    puts "FAIL: scan flip-flop [$flop getName] is clocked by no traced clock gate"
    incr failures
    continue
  }
  dict incr count $group
}

# REPORT
if {$total == 0} {
  puts "FAIL: $database holds no scan flip-flop"
  exit 1
}
# A group's chains share its flip-flops evenly, so the longest chain follows from the group's share.
set mean_chain [expr {double($total) / [tcl::mathop::+ {*}[dict values $group_chains]]}]
puts [format "%-6s %8s %8s %8s %9s" group flops share chain "from mean"]
dict for {group flops} $count {
  set share [expr {100.0 * $flops / $total}]
  set chain [expr {($flops + [dict get $group_chains $group] - 1) / [dict get $group_chains $group]}]
  set offset [expr {100.0 * ($chain - $mean_chain) / $mean_chain}]
  puts [format "%-6s %8d %7.1f%% %8d %+8.1f%%" $group $flops $share $chain $offset]
  if {$share > $group_limit} {
    puts [format "FAIL: group %s shifts %.1f%% of the scan flip-flops on one edge, above %.0f%%" $group $share $group_limit]
    incr failures
  }
  if {abs($offset) > $balance_limit} {
    puts [format "FAIL: group %s chains of %d are %+.1f%% from the mean chain of %.1f, beyond %.0f%%" \
      $group $chain $offset $mean_chain $balance_limit]
    incr failures
  }
}
puts [format "%-6s %8d   from %d clock gates" total $total [dict size $gate_group]]

if {$failures > 0} {
  puts "SCAN GROUPS FAIL"
  exit 1
}
puts "SCAN GROUPS PASS"
