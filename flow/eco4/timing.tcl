# ============================================================================
# timing.tcl : slack of the final ECO 4 top in one mode
# ============================================================================

set ::clock_tree_built 1
set eco_dir    $::env(ECO_DIR)
set checkpoint $eco_dir/8_final.odb
source flow/common/load.tcl
set_propagated_clock [all_clocks]
read_spef $eco_dir/8_final.spef

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set summary [open $eco_dir/reports/8_final_$mode.rpt w]
puts $summary [format "setup_wns_slow_ns      %8.3f" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup_tns_slow_ns      %8.3f" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "setup_wns_fast_ns      %8.3f" [sta::worst_slack -max -corner fast]]
puts $summary [format "hold_wns_fast_ns       %8.3f" [sta::worst_slack -min -corner fast]]
puts $summary [format "hold_tns_fast_ns       %8.3f" [sta::total_negative_slack -min -corner fast]]
puts $summary [format "hold_wns_slow_ns       %8.3f" [sta::worst_slack -min -corner slow]]
puts $summary [format "instances              %8d" [llength [$block getInsts]]]
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $eco_dir/reports/8_final_${mode}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $eco_dir/reports/8_final_${mode}_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $eco_dir/reports/8_final_${mode}_electrical.rpt
