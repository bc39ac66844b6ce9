# ============================================================================
# route.tcl : global route, antenna repair and detailed route
# ============================================================================

set ::clock_tree_built 1
set checkpoint build/$::env(DESIGN)/6_cts.odb
source flow/common/load.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Partition diodes
# ----------------------------------------------------------------------------

# The top sees the partition only through its abstract, so nets that cross
# its edge can break the antenna rule in the GDS while the router's check
# passes. A diode is placed beside each partition input and beside each
# gate that a partition output drives, and legalised with the rest.
if {$design ne $partition} {
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set targets {}
  set partition_inst [$block findInst $partition_instance]
  foreach iterm [$partition_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend targets $iterm $net
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $partition_inst} {
          lappend targets $load $net
        }
      }
    }
  }

  set count 0
  foreach {iterm net} $targets {
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master partition_diode_$count]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
  puts "route: $count diodes at the partition's edge"
  global_connect
  detailed_placement
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion the route stops where an edge needs more than
# its real tracks, so detailed routing never starts from an overflowing
# guide. Edges over their adjusted capacity that still have free tracks
# are listed in the congestion report.
file delete -force $build_dir/reports/7_route_congestion.rpt
global_route -verbose -congestion_report_file $build_dir/reports/7_route_congestion.rpt

estimate_parasitics -global_routing
set grt_setup_wns [sta::worst_slack -max -corner slow]
set grt_hold_wns  [sta::worst_slack -min -corner fast]
puts [format "route: global route setup %.3f ns slow, hold %.3f ns fast" $grt_setup_wns $grt_hold_wns]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
set grt_antennas [check_antennas]
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/7_route_drc.rpt -verbose 1
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------

# Sign-off's extraction can read a routed net as split where the layout and
# LVS join it. Such nets, named in the level's settings with the run that
# found them, lose their wires and are routed again at twice the width,
# since routed again as they were they came out the same.
if {[info exists reroute_nets] && [llength $reroute_nets]} {
  create_ndr -name reroute_wide -width {Metal2:Metal5 *2}
  global_route -start_incremental
  foreach name $reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "route: net $name, listed to be routed again, is not in the design"
    }
    assign_ndr -ndr reroute_wide -net [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_thread_count $route_threads
  detailed_route -output_drc $build_dir/reports/7_route_drc.rpt -verbose 1
  set_thread_count $::env(THREADS)
}

write_db $build_dir/7_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set drc_count 0
if {[file exists $build_dir/reports/7_route_drc.rpt]} {
  set drc_file [open $build_dir/reports/7_route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $drc_file]]
  close $drc_file
}
set antennas [check_antennas -report_file $build_dir/reports/7_route_antenna.rpt]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set summary [open $build_dir/reports/7_route.rpt w]
puts $summary [format "grt_setup_wns_slow_ns  %8.3f" $grt_setup_wns]
puts $summary [format "grt_hold_wns_fast_ns   %8.3f" $grt_hold_wns]
puts $summary [format "grt_antennas           %8d" $grt_antennas]
puts $summary [format "setup_wns_slow_ns      %8.3f" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup_tns_slow_ns      %8.3f" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_fast_ns       %8.3f" [sta::worst_slack -min -corner fast]]
puts $summary [format "hold_tns_fast_ns       %8.3f" [sta::total_negative_slack -min -corner fast]]
puts $summary [format "hold_wns_slow_ns       %8.3f" [sta::worst_slack -min -corner slow]]
puts $summary [format "router_violations      %8d" $drc_count]
puts $summary [format "antenna_violations     %8d" $antennas]
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build_dir/reports/7_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $build_dir/reports/7_route_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build_dir/reports/7_route_electrical.rpt
