source [file dirname [info script]]/common.tcl

read_db [env_or FINISH_INPUT $pnr_dir/6_eco.odb]
set block [ord::get_db_block]

# SUPPLY PINS
# global_connect passes over held cells, so the clock network that the tree stage held joined no supply net (3,716
# pins). It is released for the connection and held again.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
check_supply_pins

# FINAL DATABASE
# The stream below reads the DEF, so both are written from the same database.
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def

# GDS
# KLayout streams the DEF with the platform's layer settings and the kit's layer map. The LEF paths are given in
# full: the .lyt names them relative to the DEF's folder, and a GDS streamed without them loses its vias.
set gds_files [list \
  $platform_dir/gds/sg13g2_stdcell.gds \
  $platform_dir/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds \
  $platform_dir/gds/$bank_master.gds \
  $sram_dir/gds/$count_master.gds]
set die [$block getDieArea]

# The SRAM views hold empty bit-cell placeholders.
set bit_cells {CORNER EDGE_TB LE_con_corner LE_con_edge_lr LE_con_tap_lr POWER_ramtap TAP TAP_LR}
set empty_cells "RM_IHPSG13_\\dP_BITKIT_16x2_([join $bit_cells |])"

exec [env_or PYTHON_EXE python3] [file dirname [info script]]/seal_fill.py \
  --def $pnr_dir/final.def --top $design \
  --lyt $platform_dir/sg13g2.lyt \
  --map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
  --lef $tech_lef {*}$cell_lefs \
  --gds {*}$gds_files \
  --allow-empty $empty_cells \
  --macro {*}$macro_masters \
  --die [microns [$die dx]] [microns [$die dy]] \
  --threads [ord::thread_count] \
  --work $pnr_dir/gds \
  --out $pnr_dir/final.gds >@ stdout 2>@ stderr
