# ============================================================================
# views_rc.tcl : partition's Liberty for one corner at that corner's RC
# ============================================================================

source flow/common/settings.tcl
set corner $::env(CORNER)
set rc     [dict get {slow max typ nom fast min} $corner]
set rc_dir $build_dir/rc
set out_dir $build_dir/views_rc
file mkdir $out_dir

foreach file [corner_liberty $corner] {
  read_liberty $file
}
read_db $build_dir/8_final.odb

# The partition's SDC without its drivers, as for the nominal views
set source_file [open constraints/${design}_func.sdc]
set views_sdc $out_dir/views_func_$corner.sdc
set target_file [open $views_sdc w]
foreach line [split [read $source_file] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $target_file $line
  }
}
close $source_file
close $target_file

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $rc_dir/$rc.spef

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
