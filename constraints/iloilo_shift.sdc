# ============================================================================
# iloilo_shift.sdc : scan shift constraints of the chip top
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode runs with test_mode high, which puts every register on clk
# through the test clock muxes and hands every reset pin to rst_n.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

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
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay -clock clk -max 16.0 $scan_inputs
set_input_delay -clock clk -min 1.0  $scan_inputs

set_output_delay -clock clk -max 16.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports under test
# ----------------------------------------------------------------------------

# The tester drives and strobes the functional pins with the scan timing,
# so capture cycles are timed like the scan ports.
set test_inputs [get_ports {smp_data[*] smp_sync smp_valid spi_mosi spi_cs_n}]
set_input_delay -clock clk -max 16.0 $test_inputs
set_input_delay -clock clk -min 1.0  $test_inputs

# Functional outputs are read only after capture cycles, and the tester
# strobes them 8 ns before the next rising edge, later than the scan
# outputs, so that those launched on the falling edge settle.
set test_outputs [get_ports {fec_clk fec_decision[*] fec_soft[*] fec_seg_sync fec_field_sync fec_valid spi_miso sts_lock sts_irq}]
set_output_delay -clock clk -max 8.0 $test_outputs
set_output_delay -clock clk -min 0.0 $test_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# The tester holds rst_n inactive while it shifts and captures. In test
# mode it drives every reset pin directly, so no recovery is timed here.
set_case_analysis 1 [get_ports rst_n]
