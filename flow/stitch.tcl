source [file dirname [info script]]/common.tcl

read_libraries
read_db $pnr_dir/3_place.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
routing_settings
read_sdc $sdc_file

# The placement keeps the pad and SRAM output nets untouched. Scan replacement rebuilds the flip-flops on those nets,
# so the marks are lifted here and set again afterwards.
set kept {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept [$net getName]
    $net setDoNotTouch 0
  }
}

# SCAN CHAINS
set ::env(SCAN_REPORT) $pnr_dir/scan_chains.rpt
source [file dirname [info script]]/scan.tcl

foreach name $kept {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# The scan enable reaches every scan flip-flop, and the lockup latches land on top of their neighbours. The
# functional SDC holds scan_en and test_mode constant, and repair_design passes over constant nets, which left the
# 4,121 SCE pins on one unbuffered net (298 ns of slew in sign-off), so the case analysis is lifted for the repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement
check_supply_pins

write_db $pnr_dir/3_scan.odb
