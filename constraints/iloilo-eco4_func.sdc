# ============================================================================
# iloilo-eco4_func.sdc : functional-mode constraints of release 2.1
# ============================================================================

# Every port sits behind a pad, so port budgets count from the clock as it
# arrives at the clk pin. The partition's constraints instead count them
# from the mean clock arrival at its own registers (at_mean_arrival from the
# sign-off command's SDC procedures), which the top does not use.

set max_delay_bound 9.0

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation holds the test clock muxes and reset bypasses on
# their functional inputs.
set_case_analysis 0 [get_ports test_mode]

# Scan chains never shift in functional operation.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Core clock and FEC divider
# ----------------------------------------------------------------------------

create_clock -name clk -period 9.292 [get_ports clk]

# The divider register is followed by a clock buffer, and the divided clock
# is defined on that buffer's output because the tree builder fails on a
# clock defined on a register output.
set fec_div_pin [get_pins u_clock_reset.u_fec_div_buffer.u_cell/X]
create_generated_clock -name fec_div -source [get_ports clk] -divide_by 10 $fec_div_pin

# fec_clk is fec_div forwarded through its output pad, and FEC data is
# timed against it at the pin.
create_generated_clock -name fec_clk -source $fec_div_pin -divide_by 1 [get_ports fec_clk]

# ----------------------------------------------------------------------------
# Sample clock
# ----------------------------------------------------------------------------

create_clock -name smp_clk -period 46.46 [get_ports smp_clk]

# ----------------------------------------------------------------------------
# SPI clock
# ----------------------------------------------------------------------------

create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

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
# Sample input
# ----------------------------------------------------------------------------

set sample_inputs [get_ports {smp_data[*] smp_sync smp_valid}]
set_input_delay -clock smp_clk -max 20.0 $sample_inputs
set_input_delay -clock smp_clk -min 2.0  $sample_inputs

# ----------------------------------------------------------------------------
# FEC output
# ----------------------------------------------------------------------------

# The FEC registers launch on the falling edge of fec_div, half a period
# before fec_clk rises at its pin, so setup is checked over half a period.
set fec_outputs [get_ports {fec_decision[*] fec_soft[*] fec_seg_sync fec_field_sync fec_valid}]
set_output_delay -clock fec_clk -max 40.0 $fec_outputs
set_output_delay -clock fec_clk -min 0.0  $fec_outputs

# ----------------------------------------------------------------------------
# SPI target
# ----------------------------------------------------------------------------

# In mode 0 the host changes spi_mosi and spi_cs_n on the falling edge and
# samples spi_miso on the rising edge. Paths of spi_cs_n are bounded under
# the crossings below.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 22.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0  $spi_inputs

set_output_delay -clock spi_sclk -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Reset and status
# ----------------------------------------------------------------------------

# rst_n is asynchronous and released through a synchronizer in each domain,
# so only its delay to the first stages is bounded.
set_max_delay $max_delay_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The status outputs are read asynchronously by the host, so only their
# delay from the registers is bounded.
set status_outputs [get_ports {sts_lock sts_irq}]
set_max_delay $max_delay_bound -ignore_clock_latency -to $status_outputs
set_false_path -hold -to $status_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The scan inputs reach only scan data pins, which select nothing while
# scan_en is low, so they are held at 0 in functional operation.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The scan outputs reach their pads through a gate with scan_en (ECO 4), so
# they are constant here and need no bound. This is the one difference from
# release 2.0's functional constraints, which the ECO's layout stages read,
# and where these ports have a delay bound and no hold check.

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# smp_clk is locked to clk in frequency but not in phase. Samples cross
# into clk by a toggle synchronizer with a held data register, so only the
# delay is bounded and hold is not checked.
set_max_delay $max_delay_bound -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]

# Held samples are stable for a sample period around the synchronized
# toggle, so hold into clk is not checked.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]

# The sample port's reset is released through a synchronizer in smp_clk,
# so only the delay of the request from clk is bounded.
set_max_delay $max_delay_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]

# That request is asynchronous to smp_clk, so hold is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]

# spi_sclk runs only during a frame and has no phase relation to clk. A
# completed word crosses by a synchronized toggle with held data, so only
# the delay is bounded.
set_max_delay $max_delay_bound -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]

# The word register is held while its toggle is synchronized, so hold into
# clk is not checked.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

# spi_cs_n also enters a synchronizer in clk. Its bound counts from the
# port, so it includes the host's 22 ns launch delay after the falling
# spi_sclk edge: 22 ns off chip plus about one core period on chip, the
# longest bound that the specification allows.
set spi_cs_n_bound 31.0
set_max_delay $spi_cs_n_bound -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]

# The synchronizer's first stage may go metastable whatever the arrival, so
# hold into clk is not checked.
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk]

# spi_cs_n also clears and releases the SPI shift logic, which runs on
# spi_sclk. That release is timed as the timer's recovery and removal
# checks from the port, with no exception: the input delay above launches
# it 22 ns after a falling edge, and recovery is checked at the next rising
# edge, so the check holds the on-chip path to the 28 ns that the host
# leaves before the first rising edge of a frame. A bound would only
# restate that figure, and would drop the removal check.

# The read data register in clk is loaded between frames and held while the
# next frame shifts it out, so only the delay is bounded.
set_max_delay $max_delay_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]

# The read data is stable while spi_sclk runs, so hold is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
