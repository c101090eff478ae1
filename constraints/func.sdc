# ============================================================================
# func.sdc  Functional mode constraints of ame
# ============================================================================

# Units are ps and fF, as in the cell libraries

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 889  [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

# Scan chains 0 to 14 shift on clk, chain 15 on hclk
set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}

set motion_inputs [get_ports {motion_valid motion_data* motion_first motion_last}]
set pixel_inputs  [get_ports {pixel_valid pixel_data* pixel_first pixel_last}]
set result_outputs [get_ports {result_valid result_data* result_last}]
set scan_inputs_clk  [get_ports [lmap bit $clk_chains {string cat scan_in\[$bit\]}]]
set scan_outputs_clk [get_ports [lmap bit $clk_chains {string cat scan_out\[$bit\]}]]

set_input_delay  {*}$clk_outside -max 400 $motion_inputs
set_input_delay  {*}$clk_outside -min 0   $motion_inputs
set_output_delay {*}$clk_outside -max 400 [get_ports motion_ready]
set_output_delay {*}$clk_outside -min 0   [get_ports motion_ready]

set_input_delay  {*}$clk_outside -max 445 $pixel_inputs
set_input_delay  {*}$clk_outside -min 0   $pixel_inputs
set_output_delay {*}$clk_outside -max 445 [get_ports pixel_ready]
set_output_delay {*}$clk_outside -min 0   [get_ports pixel_ready]

set_input_delay  {*}$clk_outside -max 355 [get_ports result_ready]
set_input_delay  {*}$clk_outside -min 0   [get_ports result_ready]
set_output_delay {*}$clk_outside -max 355 $result_outputs
set_output_delay {*}$clk_outside -min 0   $result_outputs

set_input_delay  {*}$clk_outside -max 445 [get_ports {scan_en scan_mode}]
set_input_delay  {*}$clk_outside -min 0   [get_ports {scan_en scan_mode}]
set_input_delay  {*}$clk_outside -max 445 $scan_inputs_clk
set_input_delay  {*}$clk_outside -min 0   $scan_inputs_clk
set_output_delay {*}$clk_outside -max 400 $scan_outputs_clk
set_output_delay {*}$clk_outside -min 0   $scan_outputs_clk

# rst_n is asynchronous and enters the two-flop reset synchronizer, so only its
# skew to the first stage is bounded. rst_n is held high whenever scan_mode is
# 1, so the path through the reset bypass is timed in neither mode.
set_input_delay  {*}$clk_outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 889 -from [get_ports rst_n]
# The synchronizer resolves the arrival of rst_n, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# AHB clock ports
# ----------------------------------------------------------------------------

set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]

set_input_delay  {*}$hclk_outside -max 1000 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0    $ahb_inputs
set_output_delay {*}$hclk_outside -max 1000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0    $ahb_outputs

set_input_delay  {*}$hclk_outside -max 445 [get_ports {scan_in[15]}]
set_input_delay  {*}$hclk_outside -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_outside -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0   [get_ports {scan_out[15]}]
