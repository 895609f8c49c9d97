# ===========================================================================
# rmsc_func.sdc : functional mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk -period 9.708 [get_ports clk]

# Register clock: every second clk edge through the divider's clock gate
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clkdiv/u_gate/u_gate/GCLK]

create_generated_clock -name aclk_fwd -source [get_pins u_clkdiv/u_gate/u_gate/GCLK] \
  -master_clock aclk -divide_by 1 [get_ports axil_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode: scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rmsc_environment.sdc]

# Port delays count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Pixel input and output
# ---------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set_input_delay  -max 3.9 {*}$core_clock [get_ports pix_*]
set_input_delay  -min 0.0 {*}$core_clock [get_ports pix_*]
set_output_delay -max 4.4 {*}$core_clock [get_ports out_*]
set_output_delay -min 0.0 {*}$core_clock [get_ports out_*]

# ---------------------------------------------------------------------------
# AXI4-Lite
# ---------------------------------------------------------------------------

set register_clock [at_mean_arrival aclk_fwd]

set register_inputs  [get_ports -filter "direction == input" s_axil_*]
set register_outputs [get_ports -filter "direction == output" s_axil_*]

set_input_delay  -max 9.7 {*}$register_clock $register_inputs
set_input_delay  -min 0.0 {*}$register_clock $register_inputs
set_output_delay -max 9.7 {*}$register_clock $register_outputs
set_output_delay -min 0.0 {*}$register_clock $register_outputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# Scan data ports carry data in shift mode only, which times them against
# the tester; here they have no budget and are bounded to one period
set_max_delay 9.708 -from [get_ports scan_in*]
set_max_delay 9.708 -to [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Asynchronous resets into their synchronisers: assertion bounded to one
# core clock period, no hold check on a signal with no clock
set_max_delay 9.708 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
