read_db $::env(ODB)
set block [ord::get_db_block]

set first_edge NULL
foreach inst [$block getInsts] {
  if {[regexp {u_stagger\.ring\\?\[0\\?\]_reg$} [$inst getName]]} {
    set first_edge [[$inst findITerm Q] getNet]
  }
}
if {$first_edge eq "NULL"} {
  puts "no scan_stagger ring bit 0 in $::env(ODB)"
  exit 1
}

# EVERY GATE ON THE FIRST SHIFT EDGE
set moved 0
foreach gate [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
    set enable [$gate findITerm SCE]
    $enable disconnect
    $enable connect $first_edge
    incr moved
  }
}
write_db $::env(OUT)
puts "$moved clock gates moved to [$first_edge getName], written to $::env(OUT)"
