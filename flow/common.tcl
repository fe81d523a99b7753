# PATHS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design rotorua_vdec
set pnr_dir [env_or PNR_DIR build/pnr]
set netlist [env_or NETLIST build/synth/$design.v]
set sdc_file [env_or SDC constraints/func.sdc]
file mkdir $pnr_dir

# LIBRARIES
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set count_master RM_IHPSG13_1P_512x16_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $platform_dir/lef/$bank_master.lef \
  $sram_dir/lef/$count_master.lef]

set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $platform_dir/lib/${bank_master}_slow_1p08V_125C.lib \
  $sram_dir/lib/${count_master}_slow_1p08V_125C.lib]

set macro_masters [list $bank_master $count_master]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# PAD RING
# Offsets follow the kit's pad cells: bond pad and seal ring outside the 180 um deep I/O cells.
set bondpad_master bondpad_70x70
set bondpad_size 70.0
set sealring_offset 70.0
set io_length 180.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# Pads in order along each edge: west and east from south to north, north and south from west to east.
# A supply name takes the next free pad cell of that supply.
set pad_order {
  west {
    in_hold in_eop IOVSS in_data[0] in_data[1] in_data[2] in_data[3] VSS in_clk VDD
    in_data[4] in_data[5] in_data[6] in_data[7] IOVDD in_sop in_valid
  }
  east {
    vid_data[0] vid_data[1] vid_data[2] vid_data[3] vid_data[4] IOVDD IOVSS
    vid_data[5] vid_data[6] vid_data[7] vid_data[8] vid_data[9] VSS vid_clk VDD
    vid_data[10] vid_data[11] vid_data[12] vid_data[13] vid_data[14] IOVSS IOVDD
    vid_data[15] vid_data[16] vid_data[17] vid_data[18] vid_data[19]
  }
  north {
    spi_sclk spi_cs_n VDD VSS spi_mosi IOVSS core_clk IOVDD spi_miso VSS VDD irq rst_core_n
  }
  south {
    test_mode scan_en VDD VSS rst_in_n IOVSS IOVDD VSS VDD rst_vid_n vid_refclk
  }
}

# Pad pitch on each edge; every group is centred on its edge, which for west and east is the middle of band M.
set pad_pitch {west 90 east 105 north 130 south 150}

# ROUTING
# The SRAMs block Metal1 to Metal4, so signals cross them on Metal5, TopMetal1 and TopMetal2. Metal1 is left to the
# cells' pins and rails.
set signal_layers Metal2-TopMetal2
set clock_layers Metal2-TopMetal2
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}

# TRACKS
# The kit's own tracks miss the cells' pin grid. These match the 0.48 um site and the 3.78 um row (9 x 0.42).
set track_pitches {
  Metal1    {0.48 0.42 0.0 0.0}
  Metal2    {0.48 0.42 0.0 0.0}
  Metal3    {0.48 0.42 0.0 0.0}
  Metal4    {0.48 0.42 0.0 0.0}
  Metal5    {0.48 0.42 0.0 0.0}
  TopMetal1 {2.28 2.28 1.46 1.46}
  TopMetal2 {4.0 4.0 2.0 2.0}
}

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# TopMetal1's kit pitch of 2.28 um is below its width plus spacing (3.28 um), so global routing counted 44% more
# vertical capacity over the macros than the detailed router found. The power grid is built on the kit's tracks
# (with these, its channel repair stops at PDN-0179), so the routing stages replace them.
set routing_tracks {TopMetal1 {3.28 3.28 1.64 1.64}}

proc routing_settings {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  dict for {layer pitches} $::routing_tracks {
    lassign $pitches x_pitch y_pitch x_offset y_offset
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid ne "NULL"} {
      odb::dbTrackGrid_destroy $grid
    }
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  dict for {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  source $::platform_dir/setRC.tcl
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Macros by master and name: a flat netlist escapes the hierarchy into the name (u_core.u_pbuf.u_bank_a0.u_macro),
# a hierarchical one separates it with slashes.
proc find_macro {master_name unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[regexp "(^|\[./\\\\\])${unit}(\[./\\\\\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name named *$unit*, found [llength $found]"
  }
  return [lindex $found 0]
}

# MACRO PIN SIDES
# Side along which every signal pin of a placed macro lies, read from its placed pins.
proc placed_side {inst} {
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu 1.0]
  set sides {S N W E}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set keep {}
    foreach side $sides {
      switch $side {
        S { set near [expr {[$pin yMax] - [$box yMin] <= $margin}] }
        N { set near [expr {[$box yMax] - [$pin yMin] <= $margin}] }
        W { set near [expr {[$pin xMax] - [$box xMin] <= $margin}] }
        E { set near [expr {[$box xMax] - [$pin xMin] <= $margin}] }
      }
      if {$near} {
        lappend keep $side
      }
    }
    set sides $keep
  }
  return [expr {[llength $sides] == 1 ? [lindex $sides 0] : "none"}]
}

# Turned views put the SRAMs' Metal4 supply pins across the row; the macro grid meets them on TopMetal1.
proc orientation_facing {inst side {turned 0}} {
  set choices [expr {$turned ? {R90 R270 MXR90 MYR90} : {R0 MX MY R180}}]
  foreach orient $choices {
    $inst setOrient $orient
    if {[placed_side $inst] eq $side} {
      return $orient
    }
  }
  error "[$inst getName] has no [expr {$turned ? "turned" : "upright"}] orientation with its pins to the $side"
}

# SUPPLY PINS
# check_power_grid only sees pins that are on the net, so every supply pin is checked for a net here.
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "ERROR: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}

# PARASITICS
# The specification's slow corner takes the maximum RC and the fast corner the minimum. The kit's rules describe the
# nominal one, so its capacitance is scaled by 1.12 and 0.88 in the SPEF's unit, as in sign-off's parasitics of run B.
# With one nominal SPEF for every scene, the route stage read +0.19 ns at the slow corner where sign-off found -0.49.
set rc_scales {slow 1.12 fast 0.88}

# Writes a copy of a SPEF with its capacitance unit scaled, which scales every capacitance in it.
proc scaled_spef {source target scale} {
  set in [open $source]
  set out [open $target w]
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      set line "*C_UNIT $scale PF"
    }
    puts $out $line
    if {[string match {\*NAME_MAP*} $line]} {
      break
    }
  }
  fcopy $in $out
  close $in
  close $out
}

