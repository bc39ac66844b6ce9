# ============================================================================
# views.tcl : routed partition's LEF and Liberty for one corner
# ============================================================================

# Each corner is written in a session of its own, so that the model holds
# only that corner's clock-to-output times.
source flow/common/settings.tcl
set corner $::env(CORNER)

foreach file [corner_liberty $corner] {
  read_liberty $file
}
if {$design ne $partition} {
  read_liberty $partition_views/${partition}_$corner.lib
}
read_db $build_dir/8_final.odb

# The model is written without the drivers of the partition's SDC, since
# the top's own cells drive its pins.
set source_file [open constraints/${design}_func.sdc]
set views_sdc $build_dir/views_func_$corner.sdc
set target_file [open $views_sdc w]
foreach line [split [read $source_file] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $target_file $line
  }
}
close $source_file
close $target_file

# The arcs carry the built tree's latency and the extracted wires, so the
# top's tree balances against what the partition really has.
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/8_final.spef

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib

# Every layer that the partition uses is blocked over its whole outline, so
# that no wire of the top runs between the partition's own.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
