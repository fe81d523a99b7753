# A 20 um Metal3 stub on the end of one routed segment of net18634, into free Metal3 tracks over Activ fill. It is
# a test change for the fill and is not checked for DRC or antenna rules.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set net [$block findNet net18634]
set layer [[ord::get_db_tech] findLayer Metal3]
set dbu [$block getDbUnitsPerMicron]

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint [expr {round(1810.08 * $dbu)}] [expr {round(2352.84 * $dbu)}]
$encoder addPoint [expr {round(1830.08 * $dbu)}] [expr {round(2352.84 * $dbu)}]
$encoder end
rename $encoder ""

write_db $::env(ECO_OUTPUT)
