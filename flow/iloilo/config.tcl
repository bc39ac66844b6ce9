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

# Each chain ends on a NAND with scan_en and an inverter, beside its scan
# output pad, and two buffers beside the scan_en pad drive the NANDs and the
# rest of the scan enable net.
set scan_out_gate       sg13g2_nand2_2
set scan_out_driver     sg13g2_inv_8
set scan_enable_port    scan_en
set scan_enable_buffer  sg13g2_buf_8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.60
set place_seed          1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Kinds of one group, in the order in which the group is laid out. The two
# tie cells hold the 15 inputs of the others low.
set spare_mix {
  flop     sg13g2_sdfrbpq_1
  mux2     sg13g2_mux2_1
  xor2     sg13g2_xor2_1
  nand2    sg13g2_nand2_1
  nor2     sg13g2_nor2_1
  inv      sg13g2_inv_1
  tielo_0  sg13g2_tielo
  tielo_1  sg13g2_tielo
}
set spare_tie_fanout    8

# Groups cover the rows, sampled every 5 um, so that cells added after
# placement are within reach too. Sites are planned 8 um inside the 100 um
# bound, which leaves room for legalisation and the group's own extent.
set spare_reach         100.0
set spare_site_reach    92.0
set spare_sample_step   5.0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set repair_slew_margin  10
set repair_cap_margin   10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, and bounds the leaf
# clusters. The tree grows from the clock pad with no root buffer and no
# bound on the distance between its cells: with a root at the core's centre
# and cells at most 160 um apart it was 24 cells deep and 1.1 ns later at
# the placement estimate (run 009). A skew bound of 0.3 ns, against 0.15,
# took 0.19 ns off the mean latency at the same estimate (run 010).
set cts_cluster_size     8
set cts_buffer_distance  {}
set cts_max_skew         0.3

# The leaves aim at a clock slew of about 110 ps in place of the libraries'
# 84 ps. On release 3.0's placement the stock aim built a tree of buffers
# that drew 0.35 mW more than release 2.0's at the tree estimate; this one
# draws 0.76 mW less than the stock aim, with setup after the tree at
# +1.22 ns and shift hold unchanged (trials of run 021).
set cts_load_ratio       0.8
set clock_pad            u_pad_clk
set small_clock_buffer   sg13g2_buf_4

# The FEC divider register is delayed towards the other registers' mean
# arrival at the slow corner, and stops short of it by up to the gap, since
# every ns it stands later adds to the divided clock's latency. One delay
# cell adds about 0.25 ns. With the kit's via resistance the tree is about
# 0.5 ns later than it was, and a gap of 0.9 ns put the divided clock at
# 4.07 ns against the 4 ns target. The gap of 1.1 ns stands 0.1 ns inside
# the shift port skew limit of 1.2 ns at the placement estimate, and
# routing brings the register about 0.25 ns nearer the mean (0.64 ns at
# sign-off for a gap of 0.9 ns in run 010).
set balanced_clock_pins  {u_clock_reset.fec_div*/CLK}
set divider_cells       {u_clock_reset.fec_div$* u_clock_reset.u_fec_div_buffer.u_cell}
set divider_loads       {u_fec_port.*}
set balance_delay_cell   sg13g2_dlygate4sd1_1
set balance_gap          1.1
set divider_data_buffer  sg13g2_buf_1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup reads worse on global routes than on the placement estimate, so the
# tree's repair leaves a margin for it. Hold is repaired to 0.15 ns at the
# fast corner: at 0.1 ns the flow's own timer read +0.083 ns after routing
# and sign-off +0.031 ns (run 008), most of it on the SRAMs' inputs.
set setup_margin  0.3
set hold_margin   0.15

# A scan input reaches the first register of its chain over a pad net that
# routing lengthened: scan_in[1] into the east edge lost 0.33 ns of shift
# hold between the estimate after the tree and sign-off. Delay cells go on
# those pins until the estimate leaves this margin, from the 15 ns of shift
# setup slack.
set scan_input_hold_margin 0.5
set scan_input_delay_cell  sg13g2_dlygate4sd3_1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity kept back on each layer in global routing, most on the crowded
# lower layers.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin    30
set antenna_diode     sg13g2_antennanp

# Sign-off's extraction of run 021 read this net as split between its
# driver's via stack and its Metal3 wire, which the layout and LVS join,
# and left the driver without parasitics to its loads.
set reroute_nets {{u_feedback.g_window[3].u_window._1294_}}

# Detailed routing of the top may take 8 threads, every other run 4.
set route_threads     8
