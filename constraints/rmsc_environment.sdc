# ===========================================================================
# rmsc_environment.sdc : margins, drivers and loads common to every mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 0.3  [all_clocks]
set_clock_uncertainty -hold  0.04 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_transition 1.2 [current_design]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs

set_load 0.020 [all_outputs]
set_load 0.050 [get_ports out_*]
