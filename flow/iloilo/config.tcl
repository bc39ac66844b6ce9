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
