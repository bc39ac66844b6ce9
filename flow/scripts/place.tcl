# ============================================================================
# place.tcl : timing-driven placement, repair and legalisation
# ============================================================================

set checkpoint build/$::env(DESIGN)/4_scan.odb
source flow/common/load.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -skip_initial_place \
  -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Divided clock source
# ----------------------------------------------------------------------------

# The placer puts the divider register wherever its counter logic is, and
# its clock then crosses the die to the registers that it clocks. It goes
# to the middle of those registers, with its clock buffer, and the
# legaliser finds its site.
if {[info exists divider_cells]} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $divider_loads [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "no instance matches $divider_loads"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  foreach pattern $divider_cells {
    set moved 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $inst setLocation $x $y
        incr moved
      }
    }
    if {$moved != 1} {
      error "$pattern matches $moved instances, not one"
    }
  }
  puts [format "place: divider cells at (%.1f, %.1f) um" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The groups go in after repair and are legalised with the design.
if {[info exists spare_mix]} {
  source flow/scripts/spares.tcl
}

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$block dbuAreaToMicrons [expr {[$master getWidth] * [$master getHeight]}]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$block dbuAreaToMicrons [expr {[$box dx] * [$box dy]}]]}]
}

set summary [open $build_dir/reports/5_place.rpt w]
puts $summary [format "setup_wns_slow_ns      %8.3f" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup_tns_slow_ns      %8.3f" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_fast_ns       %8.3f" [sta::worst_slack -min -corner fast]]
puts $summary [format "hold_tns_fast_ns       %8.3f" [sta::total_negative_slack -min -corner fast]]
puts $summary [format "hold_wns_slow_ns       %8.3f" [sta::worst_slack -min -corner slow]]
puts $summary [format "cell_area_um2          %8.0f" $cell_area]
puts $summary [format "macro_area_um2         %8.0f" $macro_area]
puts $summary [format "row_area_um2           %8.0f" $row_area]
puts $summary [format "row_utilization_pct    %8.1f" [expr {100.0 * $cell_area / $row_area}]]
if {[info exists spare_mix]} {
  puts $summary [format "spare_groups           %8d" $spare_groups]
  puts $summary [format "spare_area_um2         %8.0f" $spare_area_um2]
  puts $summary [format "spare_area_pct         %8.2f" $spare_area_pct]
  puts $summary [format "spare_reach_um         %8.1f" $spare_reach_um]
  puts $summary [format "spare_row_reach_um     %8.1f" $row_reach_um]
}
puts $summary [format "routable               %8d" [check_routability -allow_congestion -report_file $build_dir/reports/5_place_congestion.rpt]]
close $summary

report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build_dir/reports/5_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $build_dir/reports/5_place_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build_dir/reports/5_place_electrical.rpt

# Routing estimate only, for its congestion figures: the database written
# above has no routes.
global_route -allow_congestion -verbose
