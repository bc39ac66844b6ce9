# ============================================================================
# config.tcl : flow settings of the training partition
# ============================================================================

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains     1
set scan_in_ports   {scan_in}
set scan_out_ports  {scan_out}
set scan_band       40

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.60
set place_seed      1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set repair_slew_margin  10
set repair_cap_margin   10

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

set port_buffer   sg13g2_buf_2
set shift_inputs  {scan_in scan_en}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, and bounds the leaf
# clusters. The partition's tree grows from its clk pin, with no bound on
# the distance between its cells.
set cts_cluster_size     8
set cts_buffer_distance  {}
set cts_max_skew         0.15
set small_clock_buffer   sg13g2_buf_4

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
set route_threads     4
