# ============================================================================
# pdn.tcl : power grid stage
# ============================================================================

set checkpoint build/$::env(DESIGN)/2_floorplan.odb
source flow/common/load.tcl

source $pdn_script

# ----------------------------------------------------------------------------
# Supply nets in one piece
# ----------------------------------------------------------------------------

# Cells are not placed yet, so the check takes the grid, the macros' pins and
# the pads as they stand.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set fault_file $build_dir/reports/3_pdn_[$net getName].rpt
  file delete $fault_file
  if {![check_power_grid -net [$net getName] -floorplanning -error_file $fault_file]} {
    error "supply net [$net getName] is not in one piece, see $fault_file"
  }
}

write_db $build_dir/3_pdn.odb
