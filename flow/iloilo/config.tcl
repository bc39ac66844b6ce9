# ============================================================================
# config.tcl : flow settings of the chip top
# ============================================================================

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain 3 enters the partition first and then runs through top flops.
set scan_chains         4
set scan_in_ports       {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports      {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_band           40
set partition_instance  u_training

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.60
set place_seed          1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set repair_slew_margin  10
set repair_cap_margin   10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, and bounds the leaf
# clusters. The root buffer stands at the centre of the core's bounding box.
set cts_cluster_size     8
set cts_buffer_distance  160
set cts_max_skew         0.15
set clock_pad            u_pad_clk
set clock_root_buffer    sg13g2_buf_16
set small_clock_buffer   sg13g2_buf_4

# The FEC divider register is delayed to the other registers' mean arrival
# at the slow corner, less the gap. The gap is well inside the shift port
# skew limit of 1.2 ns, and one delay cell adds about 0.6 ns.
set balanced_clock_pins  {u_clock_reset.fec_div*/CLK}
set balance_delay_cell   sg13g2_dlygate4sd3_1
set balance_gap          0.45

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup reads worse on global routes than on the placement estimate, so the
# tree's repair leaves a margin for it. Hold into the SRAMs needs 0.1 ns at
# the fast corner.
set setup_margin  0.3
set hold_margin   0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity kept back on each layer in global routing, most on the crowded
# lower layers.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin    30
set antenna_diode     sg13g2_antennanp

# Detailed routing of the top may take 8 threads, every other run 4.
set route_threads     8
