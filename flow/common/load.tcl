# ============================================================================
# load.tcl : views, checkpoint and constraints of one stage
# ============================================================================

# The stage script sets checkpoint to the file it starts from.

source flow/common/settings.tcl
source flow/$design/config.tcl

file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_liberty $corner] {
    read_liberty -corner $corner $file
  }
  if {$design ne $partition} {
    read_liberty -corner $corner $partition_views/${partition}_$corner.lib
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[file extension $checkpoint] eq ".v"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  if {$design ne $partition} {
    read_lef $partition_dir/$partition.lef
  }
  read_verilog $checkpoint
  link_design $design
} else {
  read_db $checkpoint
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc constraints/${design}_$mode.sdc
set_platform_rc
set_dont_use $dont_use_cells

# Routing layers need the tracks, which the floorplan makes.
if {[file extension $checkpoint] eq ".odb"} {
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
}
