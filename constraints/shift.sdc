# ============================================================================
# shift.sdc  Scan shift mode constraints of ame
# ============================================================================

# Units are ps and fF, as in the cell libraries

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every flop shifts through its scan input, with the clock gates held open
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizer
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

# Scan chains 0 to 14 shift on clk, chain 15 on hclk
set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}

set clk_inputs [concat \
  [get_ports {motion_valid motion_data* motion_first motion_last}] \
  [get_ports {pixel_valid pixel_data* pixel_first pixel_last result_ready scan_en scan_mode}] \
  [get_ports [lmap bit $clk_chains {string cat scan_in\[$bit\]}]]]
set clk_outputs [concat \
  [get_ports {motion_ready pixel_ready result_valid result_data* result_last}] \
  [get_ports [lmap bit $clk_chains {string cat scan_out\[$bit\]}]]]

set_input_delay  {*}$clk_outside -max 5000 $clk_inputs
set_input_delay  {*}$clk_outside -min 0    $clk_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_outputs
set_output_delay {*}$clk_outside -min 0    $clk_outputs

# rst_n is held high whenever scan_mode is 1, so its path through the reset
# bypass to the reset-gated outputs is timed in neither mode.
set_case_analysis 1 [get_ports rst_n]
set_input_delay  {*}$clk_outside -max 5000 [get_ports rst_n]
set_input_delay  {*}$clk_outside -min 0    [get_ports rst_n]

# ----------------------------------------------------------------------------
# AHB clock ports
# ----------------------------------------------------------------------------

set hclk_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn scan_in[15]}]
set hclk_outputs [get_ports {hrdata* hreadyout hresp scan_out[15]}]

set_input_delay  {*}$hclk_outside -max 5000 $hclk_inputs
set_input_delay  {*}$hclk_outside -min 0    $hclk_inputs
set_output_delay {*}$hclk_outside -max 5000 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0    $hclk_outputs
