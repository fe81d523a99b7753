source [file dirname [info script]]/common.tcl

# OUTLINE TARGETS
# Cell area after scan, tree and repair: 445,000 um2 were placed from the first synthesis, and scan, the clock tree and
# hold repair add about 17%. It is replaced by the measured area of the first full pass.
set cell_area [env_or CELL_AREA_UM2 520000]
set utilization 0.53
set spine_width [env_or SPINE_UM 360.0]
set edge_channel [env_or EDGE_CHANNEL_UM 60.0]     ;# routing channel between the macros and the west and east core edges
set band_shares {north 490 middle 790 south 490}
set back_to_back_gap 5.0
set ring_clearance 30.0                         ;# core supply ring between the I/O cells and the core
set halo 20.0
set escape_depth 30.0                           ;# soft blockage beyond the halo of each pin edge
set count_ram_position 0.35                     ;# centre of u_cnt_ram, as a share of band M from its south edge

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set bank [$db findMaster $bank_master]
set count_ram [$db findMaster $count_master]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set count_height [microns [$count_ram getHeight]]

# MACRO AREA
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# CORE AND DIE
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil((2 * $bank_width + $spine_width + 2 * $edge_channel) / $site_width) * $site_width}]
set core_height [expr {ceil(($cell_area + $macro_area) / $utilization / $core_width / $row_height) * $row_height}]
set band_total [expr {$core_height - 6 * $bank_height - 2 * $back_to_back_gap}]
set share_sum [tcl::mathop::+ {*}[dict values $band_shares]]
dict for {band share} $band_shares {
  set band_height($band) [expr {$band_total * $share / $share_sum}]
}

set io_offset [expr {$bondpad_size + $sealring_offset}]
set ring_depth [expr {$io_offset + $io_length + $ring_clearance}]
set die_width [expr {ceil($core_width + 2 * $ring_depth)}]
set die_height [expr {ceil($core_height + 2 * $ring_depth)}]
set core_x [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top] \
  -site CoreSite

puts [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_x $core_y]
puts [format "bands north %.1f, middle %.1f, south %.1f um" \
  $band_height(north) $band_height(middle) $band_height(south)]

# TRACKS
dict for {layer pitches} $track_pitches {
  lassign $pitches x_pitch y_pitch x_offset y_offset
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}

# PAD RING
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Signal pads are found through the net of their port, supply pads by master. A supply pad whose name holds the
# edge (u_pad_core_vdd_north0) goes to that edge, the others in name order.
foreach {supply master} $supply_masters {
  set free($supply) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend free($supply) [$inst getName]
    }
  }
  set free($supply) [lsort -dictionary $free($supply)]
}

proc pad_instance {name edge} {
  if {[info exists ::free($name)]} {
    if {[llength $::free($name)] == 0} {
      error "no $name pad left"
    }
    set index [lsearch -glob $::free($name) *$edge*]
    if {$index < 0} {
      set index 0
    }
    set inst [lindex $::free($name) $index]
    set ::free($name) [lreplace $::free($name) $index $index]
    return $inst
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] in {PAD_INPUT PAD_OUTPUT}} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $name has no pad"
}

set edge_centre(west) [expr {$core_y + 3 * $bank_height + $back_to_back_gap + $band_height(south) \
  + $band_height(middle) / 2}]
set edge_centre(east) $edge_centre(west)
set edge_centre(north) [expr {$die_width / 2.0}]
set edge_centre(south) $edge_centre(north)
set rows {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH}

# The pitch shrinks, and the group moves off its centre, where the edge between the corners is too short.
set pad_width 80.0
set corner_end [expr {$io_offset + $io_length}]
set placed_pads {}
dict for {edge names} $pad_order {
  set pad_count [llength $names]
  set edge_length [expr {$edge in {west east} ? $die_height : $die_width}]
  set pitch [expr {min([dict get $pad_pitch $edge], floor(($edge_length - 2 * $corner_end) / $pad_count))}]
  if {$pitch < $pad_width + 1.0} {
    error "$pad_count pads do not fit on the $edge edge"
  }
  set first [expr {$edge_centre($edge) - ($pad_count - 1) * $pitch / 2.0}]
  set first [expr {max($first, $corner_end + $pad_width / 2)}]
  set first [expr {min($first, $edge_length - $corner_end - $pad_width / 2 - ($pad_count - 1) * $pitch)}]
  set index 0
  foreach name $names {
    set inst [pad_instance $name $edge]
    set width [microns [[[$block findInst $inst] getMaster] getWidth]]
    set location [expr {round($first + $index * $pitch - $width / 2)}]
    place_pad -row [dict get $rows $edge] -location $location $inst
    lappend placed_pads $inst
    incr index
  }
}
foreach supply [array names free] {
  if {[llength $free($supply)] > 0} {
    error "$supply pads left unplaced: $free($supply)"
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Bond pads carry the ports, supply ports included. One pad at a time, since a list of names with brackets
# (g_pad_in_data[0].u_pad.u_cell) comes back escaped and matches nothing.
foreach inst $placed_pads {
  place_bondpad -bond $bondpad_master -offset [list 5.0 [expr {-$bondpad_size}]] $inst
}
remove_io_rows

# MACROS
# Rows from north to south with the west and east macro and the side their pins face. Bands N, M and S lie
# between rows 1 and 2, 3 and 4, and 5 and 6.
set macro_rows {
  1 {u_bank_a0 u_bank_a1 S}
  2 {u_bank_a2 u_bank_a3 N}
  3 {u_line0 u_line1 S}
  4 {u_line2 u_line3 N}
  5 {u_bank_b0 u_bank_b1 S}
  6 {u_bank_b2 u_bank_b3 N}
}
set row_y(6) $core_y
set row_y(5) [expr {$row_y(6) + $bank_height + $band_height(south)}]
set row_y(4) [expr {$row_y(5) + $bank_height + $back_to_back_gap}]
set row_y(3) [expr {$row_y(4) + $bank_height + $band_height(middle)}]
set row_y(2) [expr {$row_y(3) + $bank_height + $back_to_back_gap}]
set row_y(1) [expr {$core_top - $bank_height}]

proc place_fixed {inst x y orient} {
  set grid [ord::microns_to_dbu 0.005]
  $inst setOrient $orient
  $inst setLocation [expr {round([ord::microns_to_dbu $x] / $grid) * $grid}] \
    [expr {round([ord::microns_to_dbu $y] / $grid) * $grid}]
  $inst setPlacementStatus FIRM
}

set west_x [expr {$core_x + round($edge_channel / $site_width) * $site_width}]
set east_x [expr {floor(($core_right - $edge_channel - $bank_width) / $site_width) * $site_width}]
dict for {row entry} $macro_rows {
  lassign $entry west east side
  set orient [orientation_facing $bank $side]
  place_fixed [find_macro $bank_master $west] $west_x $row_y($row) $orient
  place_fixed [find_macro $bank_master $east] $east_x $row_y($row) $orient
}

set middle_bottom [expr {$row_y(4) + $bank_height}]
set count_y [expr {$middle_bottom + $count_ram_position * $band_height(middle) - $count_height / 2}]
place_fixed [find_macro $count_master u_cnt_ram] $west_x $count_y [orientation_facing $count_ram N]

# KEEP-OUTS
cut_rows -halo_width_x $halo -halo_width_y $halo

# Soft blockages beyond the halo of each pin edge keep the placer from filling the pin escapes.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max([microns [$box xMin]] - $halo, $core_x)}]
  set x1 [expr {min([microns [$box xMax]] + $halo, $core_right)}]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  switch [placed_side [$inst getMaster] [$inst getOrient]] {
    S { set region [list $x0 [expr {$y0 - $halo - $escape_depth}] $x1 [expr {$y0 - $halo}]] }
    N { set region [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $escape_depth}]] }
    W { set region [list [expr {$x0 - $escape_depth}] $y0 $x0 $y1] }
    E { set region [list $x1 $y0 [expr {$x1 + $escape_depth}] $y1] }
  }
  create_blockage -region $region -soft
}

# REPORT
report_design_area
write_db $pnr_dir/1_floorplan.odb
