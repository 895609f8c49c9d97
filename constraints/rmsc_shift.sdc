# ===========================================================================
# rmsc_shift.sdc : scan shift mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]

# Test mode holds the divider's clock gate on, so aclk follows every clk edge
create_generated_clock -name aclk -source [get_ports clk] -divide_by 1 \
  [get_pins u_clkdiv/u_gate/u_gate/GCLK]

create_generated_clock -name aclk_fwd -source [get_pins u_clkdiv/u_gate/u_gate/GCLK] \
  -master_clock aclk -divide_by 1 [get_ports axil_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift: scan enable and test mode on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rmsc_environment.sdc]

# Port delays count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival aclk_fwd]

set register_inputs  [get_ports -filter "direction == input" s_axil_*]
set register_outputs [get_ports -filter "direction == output" s_axil_*]
set core_inputs      [get_ports {pix_* scan_in*}]
set core_outputs     [get_ports {out_* scan_out*}]

set_input_delay  -max 8.0 {*}$core_clock $core_inputs
set_input_delay  -min 0.0 {*}$core_clock $core_inputs
set_output_delay -max 8.0 {*}$core_clock $core_outputs
set_output_delay -min 0.0 {*}$core_clock $core_outputs

set_input_delay  -max 8.0 {*}$register_clock $register_inputs
set_input_delay  -min 0.0 {*}$register_clock $register_inputs
set_output_delay -max 8.0 {*}$register_clock $register_outputs
set_output_delay -min 0.0 {*}$register_clock $register_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Asynchronous resets into their synchronisers: assertion bounded to one
# shift clock period, no hold check on a signal with no clock
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
