# ============================================================================
# elaborate_rtl.tcl  RTL elaborated by Yosys for four-state simulation
# ============================================================================

yosys -import

set top     $::env(ELAB_TOP)
set files   $::env(ELAB_FILES)
set output  $::env(ELAB_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Kit cells in the RTL stay black boxes, and the bench reads their models
foreach vt $::env(VT_LIST) {
  read_liberty -lib [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib*]
}

# Icarus cannot parse the RTL (unpacked array parameters in merge_list, constant
# functions that index packed arrays in dadda_multiplier and sad_tree), so it
# simulates this elaboration instead. No optimization runs, so undefined values
# stay as written. An if with an unknown condition becomes a mux, which can give
# X where the RTL would take the else branch.
read_slang --keep-hierarchy --top $top {*}$files
hierarchy -check -top $top
yosys proc
opt_clean
check -assert

# write_verilog has no form for $bwmux
bwmuxmap

write_verilog -noattr $output
