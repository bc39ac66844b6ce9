# ============================================================================
# finish.tcl : filler cells, final database, DEF, netlist and SPEF
# ============================================================================

set ::clock_tree_built 1
set checkpoint build/$::env(DESIGN)/7_route.odb
source flow/common/load.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Plain fillers only: the kit's decap cells break rule M1.b.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $build_dir/8_final.odb
write_def $build_dir/8_final.def

set physical_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend physical_cells [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $build_dir/8_final.v

# A port of the top sits on its pad's bond pin with no wire of its own,
# which extraction takes for an open net, so such faults only warn here.
extract_parasitics -allow_connection_faults -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/8_final.spef
read_spef $build_dir/8_final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set summary [open $build_dir/reports/8_final.rpt w]
puts $summary [format "setup_wns_slow_ns      %8.3f" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup_tns_slow_ns      %8.3f" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_fast_ns       %8.3f" [sta::worst_slack -min -corner fast]]
puts $summary [format "hold_tns_fast_ns       %8.3f" [sta::total_negative_slack -min -corner fast]]
puts $summary [format "hold_wns_slow_ns       %8.3f" [sta::worst_slack -min -corner slow]]
puts $summary [format "instances              %8d" [llength [$block getInsts]]]
close $summary

report_clock_skew > $build_dir/reports/8_final_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build_dir/reports/8_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $build_dir/reports/8_final_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build_dir/reports/8_final_electrical.rpt
