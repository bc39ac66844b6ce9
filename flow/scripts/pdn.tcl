# ============================================================================
# pdn.tcl : power grid stage
# ============================================================================

set checkpoint build/$::env(DESIGN)/2_floorplan.odb
source flow/common/load.tcl

source $pdn_script

write_db $build_dir/3_pdn.odb
