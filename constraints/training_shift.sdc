# ============================================================================
# training_shift.sdc : scan shift constraints of the training partition
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode runs with test_mode high.
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n inactive while it shifts and captures.
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# ----------------------------------------------------------------------------
# Boundary budgets
# ----------------------------------------------------------------------------

# scan_in and scan_en come from the tester at up to 16 ns, plus about 1.5 ns
# in the input pad and 2.5 ns on the route to the partition. The other ports
# keep the 3.0 ns of functional mode.
source /opt/signoff/sdc.tcl
set clock_reference [at_mean_arrival clk]

set test_inputs [get_ports {scan_in scan_en}]
set_input_delay {*}$clock_reference -max 20.0 $test_inputs
set_input_delay {*}$clock_reference -min 1.0  $test_inputs

set inputs [get_ports {pair_strobe pair_x0[*] pair_x1[*] pair_seg_start pair_field_start pair_last_segment locked search_threshold[*] capture_lead[*] min_separation[*] mem_request mem_address[*]}]
set_input_delay {*}$clock_reference -max 3.0 $inputs
set_input_delay {*}$clock_reference -min 0.0 $inputs

set outputs [get_ports {scan_out field_strobe report_strobe report[*] report_unfinished busy mem_done mem_read_data[*]}]
set_output_delay {*}$clock_reference -max 3.0 $outputs
set_output_delay {*}$clock_reference -min 0.0 $outputs
