yosys -import

set top rotorua_vdec
set out_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
file mkdir $out_dir

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set stdcell_lib $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set io_lib $lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib
# The flow's platform carries no 512x16 macro, so that view comes from the PDK.
set sram_libs [list \
  $lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib]

read_liberty -overwrite -setattr liberty_cell -lib $stdcell_lib $io_lib {*}$sram_libs

# RTL
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
} else {
  set rtl_files [concat rtl/vdec_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/vdec_pkg.sv]]
}

read_slang --threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}] --top $top --ignore-assertions {*}$rtl_files
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -flatten -top $top -run :fine
synth -top $top -run fine:check
delete t:\$print

# Name every flip-flop after the register it holds, so that equivalence and the scan report can find it.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# MAPPING
set dont_use [list -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2]

dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero

# ABC maps for delay with this script, which the kit's own flow selects by ABC_AREA. The pads' Liberty is not given to
# ABC, so that it cannot take an input pad for a buffer.
set abc_constraints $out_dir/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file

set core_period_ps 8696
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $stdcell_lib {*}$dont_use \
  -constr $abc_constraints -D $core_period_ps

# The pads' outer nets give way to the port names, so that the netlist holds no assign statement.
splitnets
yosys rename -hide w:*.pad
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# REPORTS AND NETLIST
set stat_libs [list -liberty $stdcell_lib -liberty $io_lib]
foreach lib $sram_libs {
  lappend stat_libs -liberty $lib
}

tee -o $out_dir/check.rpt check -mapped -assert
tee -o $out_dir/cells.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v

# Count once more without the buffers that ABC inserted, which the placer's repair replaces anyway, so that the count
# compares with the planned cell figure. The RTL instantiates no sg13g2_buf cell of its own.
set unbuffer_map $out_dir/unbuffer.v
set file [open $unbuffer_map w]
foreach size {1 2 4 8 16} {
  puts $file "module sg13g2_buf_$size (input A, output X);"
  puts $file "  assign X = A;"
  puts $file "endmodule"
}
close $file

techmap -map $unbuffer_map t:sg13g2_buf_*
opt_clean -purge
tee -o $out_dir/cells_unbuffered.rpt stat {*}$stat_libs
