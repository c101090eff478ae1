# ============================================================================
# synth.tcl  Flat Yosys synthesis of ame onto ASAP7
# ============================================================================

yosys -import

set top      $::env(DESIGN)
set build    $::env(BUILD)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
set vt_tags  [dict create LVT L RVT R SLVT SL]
set first_vt [dict get $vt_tags [lindex $::env(VT_LIST) 0]]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# ABC reads no compressed Liberty, so the slow corner is unpacked into the build
file mkdir $build/lib
set cell_libs {}
foreach vt $::env(VT_LIST) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set packed [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    set plain $build/lib/[file rootname [file tail $packed]].lib
    if {[file extension $packed] eq ".gz"} {
      exec gzip -dc $packed > $plain
    } else {
      file copy -force $packed $plain
    }
    lappend cell_libs $plain
  }
}
set flop_lib [lsearch -inline $cell_libs *_SEQ_[lindex $::env(VT_LIST) 0]_*]

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}

foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $::env(MACROS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Macro models stay out of the file list: the macros are the Liberty black boxes
read_slang --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Coarse synthesis
# ----------------------------------------------------------------------------

set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Every register of the RTL stays, so that the final netlist can be matched to
# the RTL register by register. The steps are those of synth -noabc -nofsm:
# keep stops opt_clean, -keepdc stops opt_dff from tying off registers with a
# constant input, and wreduce, which ignores keep, is not given the registers.
# State machines keep their encoding for the same reason.
setattr -set keep 1 t:$*dff*
yosys proc
check
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce t:$*dff* %n
peepopt
opt_clean
alumacc
share
opt -keepdc

# The case tables of mode_decision become ROMs, and merging their address
# registers into the read ports moved those registers to the ROMs' outputs
# under new names, which the sign-off rtl check cannot pair with the RTL
memory -nomap -nordff
opt_clean

opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $extra_map
opt -fast -keepdc
hierarchy -check
stat
check

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Flops take the names of their registers
splitnets
yosys rename -wire t:*DFF*
opt -purge -keepdc

# No adder map: ABC maps adders faster than the kit's full adder cells
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constr $build/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$first_vt"
puts $file "set_load 3.898"
close $file

# ABC maps each module alone and flattening follows. ABC relaxes every path
# up to the longest one it sees, so on the flat design the units with short
# logic were mapped as slowly as the slowest unit.
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constr -D $::env(CLOCK_PERIOD_PS)
flatten

# Synchronizer instances, so that no scan chain ends on one of their flops
set sync_file [open $build/1_synth.sync w]
foreach cell [tee -q -s result.string select -list t:\$scopeinfo] {
  set name [string range $cell [string length $top/] end]
  set module [rtlil::get_attr -string $top $name module]
  if {[regexp {^(reset_synchronizer|bit_synchronizer)(\$|$)} $module]} {
    puts $sync_file [join [rtlil::get_attr -string $top $name hdlname] .]
  }
}
close $sync_file

splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$first_vt H -locell TIELOx1_ASAP7_75t_$first_vt L
insbuf -buf BUFx2_ASAP7_75t_$first_vt A Y

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

file mkdir $build/reports
tee -o $build/reports/1_synth_check.txt check
tee -o $build/reports/1_synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
