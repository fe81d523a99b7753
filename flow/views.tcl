source [file dirname [info script]]/common.tcl

set input_db [env_or VIEWS_INPUT $pnr_dir/final.odb]
set views_dir [env_or VIEWS_DIR build/views]
set constraints_dir [file dirname $sdc_file]
file mkdir $views_dir

# Each session writes either the physical views or the timing model of one corner (VIEWS_CORNER slow, typical or
# fast). A model is written with only its own corner's Liberty loaded, since with the slow and fast corners loaded
# together write_timing_model mixed their delays in both models.
set corner [env_or VIEWS_CORNER ""]

# Counts the lines of a view that match a pattern. An empty view, or one without such lines, stops the stage.
proc check_view {file pattern} {
  if {![file exists $file] || [file size $file] == 0} {
    error "view $file is empty"
  }
  if {[catch {exec grep -c -E $pattern $file} count]} {
    error "view $file has no line matching '$pattern'"
  }
  puts [format "view %-28s %12d bytes %8d x %s" [file tail $file] [file size $file] $count $pattern]
  return $count
}

# TIMING MODEL
if {$corner ne ""} {
  set corner_libs [dict create \
    slow $slow_libs \
    typical [list \
      $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
      $platform_dir/lib/${bank_master}_typ_1p20V_25C.lib \
      $sram_dir/lib/${count_master}_typ_1p20V_25C.lib] \
    fast [list \
      $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
      $platform_dir/lib/${bank_master}_fast_1p32V_m55C.lib \
      $sram_dir/lib/${count_master}_fast_1p32V_m55C.lib]]
  if {![dict exists $corner_libs $corner]} {
    error "unknown corner $corner: expected one of [dict keys $corner_libs]"
  }
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_db $input_db

  # The model reads its own corner's extracted parasitics. VIEWS_PARASITICS=placement estimates them instead, for a
  # trial model from an unrouted database.
  set parasitics [env_or VIEWS_PARASITICS extracted]
  if {$parasitics eq "placement"} {
    routing_settings
    estimate_parasitics -placement
  } elseif {$parasitics eq "extracted"} {
    set spef $views_dir/${design}_$corner.spef
    if {![file exists $spef]} {
      error "no extracted parasitics for the $corner model: $spef is missing"
    }
    read_spef $spef
  } else {
    error "VIEWS_PARASITICS is $parasitics: expected extracted or placement"
  }

  # The board's driving cell is left out of the functional constraints, since write_timing_model would add its delay
  # to every arc from an input. The integrator sets the drive.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    puts "timing model: set_driving_cell left out"
  }
  read_sdc $constraints_dir/func.sdc
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]

  set model $views_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $model
  check_view $model {^\s*pin\s*\(}
  check_view $model {timing_type\s*:\s*"?(setup|hold)_}
  exit
}

read_libraries
read_db $input_db
set block [ord::get_db_block]

# ABSTRACT
# The abstract is the whole die with its pad ring, so its pins are the bond pads, one port shape for each.
write_abstract_lef $views_dir/$design.lef
set ports [llength [$block getBTerms]]
set pins [check_view $views_dir/$design.lef {^\s*PIN }]
if {$pins != $ports} {
  error "abstract has $pins pins for $ports ports"
}
set bond_pads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bondpad_master} {
    incr bond_pads
  }
}
set shapes [check_view $views_dir/$design.lef {^\s*PORT}]
if {$shapes != $bond_pads} {
  error "abstract has $shapes pin shapes for $bond_pads bond pads"
}

# NETLIST
# Bond pads, I/O fillers and corners have no Liberty view and no function, so the plain netlist leaves them out.
# The netlist with supplies keeps every cell.
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[llength [get_lib_cells -quiet $master]] == 0} {
    lappend physical $master
  }
}
write_verilog -remove_cells [lsort -unique $physical] $views_dir/$design.v
check_view $views_dir/$design.v "^module $design"
write_verilog -include_pwr_gnd $views_dir/${design}_pg.v
check_view $views_dir/${design}_pg.v {\.(vdd|VDD)\(}

# CONSTRAINTS
# A copy keeps the source's date, which make would take for a stale view.
foreach mode {func shift capture} {
  file copy -force $constraints_dir/$mode.sdc $views_dir/$mode.sdc
  file mtime $views_dir/$mode.sdc [clock seconds]
  check_view $views_dir/$mode.sdc create_clock
}

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "$input_db has no routed nets, so no SPEF can be extracted"
}
puts "routed nets: $routed"

# The rules hold a single RC model (DensityModel 0), the nominal one. The slow and fast SPEF scale its capacitance as
# the ECO stage does, and the typical SPEF keeps it.
set rules_file $platform_dir/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules_file
extract_parasitics -ext_model_file $rules_file
write_spef $views_dir/${design}_typical.spef
check_view $views_dir/${design}_typical.spef {^\*D_NET}
dict for {spef_corner scale} $rc_scales {
  scaled_spef $views_dir/${design}_typical.spef $views_dir/${design}_$spef_corner.spef $scale
  check_view $views_dir/${design}_$spef_corner.spef "^\\*C_UNIT $scale PF"
}
