# ============================================================================
# load.tcl : ECO 2 session with the partition's views of both modes
# ============================================================================

# The release loader reads the partition's functional views, which have no
# arcs at its scan pins. ECO 2 repairs shift paths into the partition, so
# its sessions read the views of both modes instead.

source flow/common/settings.tcl
source flow/$design/config.tcl

file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

set partition_views $::env(PARTITION_VIEWS)
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_liberty $corner] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $partition_views/${partition}_$corner.lib
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

read_db $checkpoint

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc constraints/${design}_$mode.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer
