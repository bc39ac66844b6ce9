# ============================================================================
# training_func.sdc : functional-mode constraints of the training partition
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation holds the reset bypasses on their functional inputs.
set_case_analysis 0 [get_ports test_mode]

# The chain never shifts in functional operation.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 9.292 [get_ports clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Every boundary net is driven and loaded by a buffer of the top's repair.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# ----------------------------------------------------------------------------
# Boundary budgets
# ----------------------------------------------------------------------------

# Every port is a register-to-register path of clk at the top. Of the
# 8.99 ns left after uncertainty, the top spends about 0.5 ns in its own
# register and up to 2.0 ns on a buffered route of 2 mm across the L, so it
# keeps 3.0 ns on each side of the boundary and the partition has 5.99 ns.
set boundary_budget 3.0

source /opt/signoff/sdc.tcl
set clock_reference [at_mean_arrival clk]

set inputs [get_ports {rst_n pair_strobe pair_x0[*] pair_x1[*] pair_seg_start pair_field_start pair_last_segment locked search_threshold[*] capture_lead[*] min_separation[*] mem_request mem_address[*]}]
set_input_delay {*}$clock_reference -max $boundary_budget $inputs
set_input_delay {*}$clock_reference -min 0.0 $inputs

set outputs [get_ports {scan_out field_strobe report_strobe report[*] report_unfinished busy mem_done mem_read_data[*]}]
set_output_delay {*}$clock_reference -max $boundary_budget $outputs
set_output_delay {*}$clock_reference -min 0.0 $outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# scan_in comes from the scan_in[3] pad and reaches only a scan data pin,
# which selects nothing while scan_en is low, so it is held at 0 in
# functional operation.
set_case_analysis 0 [get_ports scan_in]
