read_db $::env(ODB)
set block [ord::get_db_block]
set island [expr {[info exists ::env(ISLAND)] ? $::env(ISLAND) : "spare_20"}]

# ONE ISLAND REMOVED
set removed 0
foreach inst [$block getInsts] {
  if {[string match ${island}_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match ${island}_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
if {$removed == 0} {
  puts "no cells of $island in $::env(ODB)"
  exit 1
}
write_db $::env(OUT)
puts "$removed cells of $island removed, written to $::env(OUT)"
