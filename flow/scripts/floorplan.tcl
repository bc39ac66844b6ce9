# ============================================================================
# floorplan.tcl : floorplan stage and scan flop swap
# ============================================================================

set checkpoint build/$::env(DESIGN)/1_synth.v
source flow/common/load.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

source $floorplan_script
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scripts/scan_swap.tcl

# ----------------------------------------------------------------------------
# SRAM port registers
# ----------------------------------------------------------------------------

source flow/scripts/sram_regions.tcl

write_db $build_dir/2_floorplan.odb
