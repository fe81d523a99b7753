source [file dirname [info script]]/common.tcl

# OUTLINE TARGETS
# The die is sized from the cell area of the first full pass at 53% core utilization and a height of 1.5 times
# its width, inside the specification's die area of 8.15 mm2.
set cell_area [env_or CELL_AREA_UM2 569613]
set utilization 0.53
set aspect 1.5
set die_area_limit 8150000.0
set arrangement [env_or MACRO_ARRANGEMENT columns]
set ring_clearance 30.0                         ;# core supply ring between the I/O cells and the core
set halo 20.0
set escape_depth 30.0                           ;# soft blockage beyond the halo of each pin edge
set count_ram_position 0.35                     ;# centre of u_cnt_ram, as a share of the band from its south edge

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

# The bank and line SRAMs stand on end, so the bank's height is its width in the row.
set bank_width [microns [$bank getHeight]]
set bank_height [microns [$bank getWidth]]
set count_width [microns [$count_ram getHeight]]
set count_height [microns [$count_ram getWidth]]

# MACRO AREA
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# CORE AND DIE
# Core area A in a ring of depth d: (W - 2d) (aspect W - 2d) = A, solved for the die width W. Both core sides are
# then rounded down to whole sites and rows, which keeps the die inside its area limit.
set site_width 0.48
set row_height 3.78
set io_offset [expr {$bondpad_size + $sealring_offset}]
set ring_depth [expr {$io_offset + $io_length + $ring_clearance}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {2 * $ring_depth * (1 + $aspect)}]
set c [expr {4 * $ring_depth * $ring_depth - $core_target}]
set die_target [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set core_width [expr {floor(($die_target - 2 * $ring_depth) / $site_width) * $site_width}]
set core_height [expr {floor($core_target / $core_width / $row_height) * $row_height}]
set die_width [expr {ceil($core_width + 2 * $ring_depth)}]
set die_height [expr {ceil($core_height + 2 * $ring_depth)}]
if {$die_width * $die_height > $die_area_limit} {
  error "die $die_width x $die_height um is over $die_area_limit um2"
}
set core_x [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set band_bottom [expr {$core_y + $bank_height}]
set band_top [expr {$core_top - $bank_height}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top] \
  -site CoreSite

puts [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_x $core_y]
puts "macro arrangement $arrangement"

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

set edge_centre(west) [expr {($band_bottom + $band_top) / 2}]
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
set back_gap 40.0
set free_width [expr {$core_width - 6 * $bank_width}]

# The pins are 0.26 um squares on Metal2 along one edge. On a west or east edge they all share one x, which is moved
# onto a Metal2 track: turned with the pins east, 191.34 um from a site-aligned origin, every pin missed the tracks
# (DRT-0418 on 841 pins) and detailed routing stalled at about 2,000 violations.
proc place_fixed {inst x y orient} {
  set grid [ord::microns_to_dbu 0.005]
  set track [ord::microns_to_dbu 0.48]
  $inst setOrient $orient
  set x [expr {round([ord::microns_to_dbu $x] / $grid) * $grid}]
  set y [expr {round([ord::microns_to_dbu $y] / $grid) * $grid}]
  $inst setLocation $x $y
  if {[placed_side $inst] in {E W}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set box [$iterm getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        $inst setLocation [expr {$x + round(double($centre) / $track) * $track - $centre}] $y
        break
      }
    }
  }
  $inst setPlacementStatus FIRM
}

# Rows: two rows of six SRAMs on end, bank A with line buffers 0 and 1 along the north core edge and bank B with 2
# and 3 along the south, with the logic band between them. The pins face vertical channels that open into the band.
# In the shared arrangement three facing pairs share a channel each, with the pairs back to back; in the own
# arrangement each SRAM has a channel on its pin side, the west three facing west and the east three east.
set row_columns(shared) {
  {u_bank_a0 u_bank_b0 E} {u_bank_a1 u_bank_b1 W} {u_line0 u_line2 E}
  {u_line1 u_line3 W} {u_bank_a2 u_bank_b2 E} {u_bank_a3 u_bank_b3 W}
}
set row_columns(own) {
  {u_bank_a0 u_bank_b0 W} {u_bank_a1 u_bank_b1 W} {u_line0 u_line2 W}
  {u_line1 u_line3 E} {u_bank_a2 u_bank_b2 E} {u_bank_a3 u_bank_b3 E}
}

proc place_rows {columns gaps} {
  set x [expr {$::core_x + [lindex $gaps 0]}]
  set index 1
  foreach column $columns {
    lassign $column north south side
    set x [expr {round($x / $::site_width) * $::site_width}]
    foreach unit [list $north $south] y [list $::band_top $::core_y] {
      set inst [find_macro $::bank_master $unit]
      place_fixed $inst $x $y [orientation_facing $inst $side 1]
    }
    set x [expr {$x + $::bank_width + [lindex $gaps $index]}]
    incr index
  }
}

# Columns: four columns of SRAMs on end from the north to the south core edge, with two logic bands between them.
# Every pin edge faces a band along its whole length, so no pin channel is needed. Each column stands flush with both
# core edges and puts all its spare height into the gaps between its SRAMs, where traffic crosses it. The west column holds bank A and
# the count RAM by the ingress pads, the middle pair stands back to back, and the line buffers face the east band
# beside the video pads. Traffic between the bands crosses the middle pair in the gaps between its SRAMs.
set stacks {
  {E {u_bank_a0 u_bank_a1 u_cnt_ram u_bank_a2}}
  {W {u_bank_a3 u_bank_b0 u_bank_b1}}
  {E {u_bank_b2 u_bank_b3 u_line0}}
  {W {u_line1 u_line2 u_line3}}
}

# The east band gets more width: it holds the line buffers and the video output, and took 57% of the cell area
# when the bands were equal.
proc place_columns {stacks edge_gap centre_gap} {
  set free [expr {$::core_width - 2 * $edge_gap - $centre_gap - 4 * $::bank_width}]
  set band_widths [list [expr {0.44 * $free}] [expr {0.56 * $free}]]
  set x [expr {$::core_x + $edge_gap}]
  set index 0
  foreach stack $stacks {
    lassign $stack side units
    set x [expr {round($x / $::site_width) * $::site_width}]
    set insts {}
    set height 0.0
    foreach unit $units {
      set master [expr {$unit eq "u_cnt_ram" ? $::count_master : $::bank_master}]
      set inst [find_macro $master $unit]
      lappend insts $inst
      set height [expr {$height + [microns [[$inst getMaster] getWidth]]}]
    }
    set gap [expr {($::core_height - $height) / ([llength $insts] - 1)}]
    set y $::core_top
    foreach inst $insts {
      set y [expr {$y - [microns [[$inst getMaster] getWidth]]}]
      place_fixed $inst $x [expr {round($y / $::row_height) * $::row_height}] [orientation_facing $inst $side 1]
      set y [expr {$y - $gap}]
    }
    set x [expr {$x + $::bank_width + [lindex [concat [lindex $band_widths 0] $centre_gap [lindex $band_widths 1] 0] $index]}]
    incr index
  }
  puts [format "logic bands %.1f and %.1f um wide" {*}$band_widths]
}

switch $arrangement {
  shared {
    set channel [expr {($free_width - 4 * $back_gap) / 3}]
    place_rows $row_columns(shared) [list $back_gap $channel $back_gap $channel $back_gap $channel $back_gap]
  }
  own {
    set channel [env_or OWN_CHANNEL_UM 70.0]
    set centre [expr {$free_width - 6 * $channel}]
    place_rows $row_columns(own) [list $channel $channel $channel $centre $channel $channel $channel]
  }
  columns {
    # The outer columns stand a halo from the core edge, so that no strip of rows is left beside them; the halo
    # carries the pad wires.
    place_columns $stacks $halo 10.0
  }
  default {
    error "unknown macro arrangement $arrangement"
  }
}

# In the row arrangements the count RAM stands on end by the west core edge in the band, beside the ingress pads,
# its pins into the band. It keeps a halo's width from the edge: flush, its grid cut the west supply ring.
if {$arrangement ne "columns"} {
  set count_inst [find_macro $count_master u_cnt_ram]
  set count_y [expr {$band_bottom + $count_ram_position * ($band_top - $band_bottom) - $count_height / 2}]
  place_fixed $count_inst [expr {$core_x + $halo}] $count_y [orientation_facing $count_inst E 1]
}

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
  switch [placed_side $inst] {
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
