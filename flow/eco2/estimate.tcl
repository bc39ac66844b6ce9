# ============================================================================
# estimate.tcl : size of the scan and spare ECO before any edit
# ============================================================================

set ::clock_tree_built 1
set checkpoint $::env(ECO_START)
source flow/common/load.tcl
source flow/eco2/plan.tcl

set eco_dir $::env(ECO_DIR)
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set main_registers [dict create]
foreach cell [all_registers -clock clk -cells] {
  dict set main_registers [string map {\\ {}} [get_full_name $cell]] 1
}
set main_by_db [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $main_registers [string map {\\ {}} [$inst getName]]]} {
    dict set main_by_db [$inst getName] 1
  }
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}
eco2_chains $block
lassign [eco2_stitch_plan $plain_flops $main_by_db] stitch_plan lengths
lassign [eco2_spare_sites $block] sites placed_cells

# The edit runs in shift mode, where every register is on clk, so it takes
# the plan that the functional clocks give here.
set plan_file [open $eco_dir/reports/eco_plan.txt w]
puts $plan_file "# stitch REGISTER AHEAD_OF CHAIN DISTANCE_DBU, site X Y"
foreach entry $stitch_plan {
  lassign $entry flop next chain distance
  puts $plan_file [list stitch [$flop getName] [$next getName] $chain $distance]
}
foreach site $sites {
  puts $plan_file [list site [expr {int([lindex $site 0])}] [expr {int([lindex $site 1])}]]
}
close $plan_file

# ----------------------------------------------------------------------------
# Nets that the edit touches
# ----------------------------------------------------------------------------

# Every signal net on a swapped register is rerouted, as is the net ahead
# of each stitch point and the scan enable net that each register joins.
set nets [dict create]
foreach entry $stitch_plan {
  lassign $entry flop next
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
  dict set nets [[[$next findITerm SCD] getNet] getName] 1
}
set touched [dict size $nets]
set enables [llength $stitch_plan]

set group_cells [expr {[llength $eco2_spare_mix] / 2}]
set group_ties 0
foreach {kind master} $eco2_spare_mix {
  if {[string match tielo_* $kind]} {
    incr group_ties
  }
}
set spare_cells [expr {[llength $sites] * $group_cells}]
set tie_nets    [expr {[llength $sites] * $group_ties}]

# Hold repair may put one delay cell on each new scan connection, two for
# every swapped register, and repair may buffer each touched net once.
set connections [expr {2 * [llength $stitch_plan]}]
set repair_cells [expr {$connections + $touched}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set cells_added   [expr {$spare_cells + $repair_cells}]
set nets_rerouted [expr {$touched + $enables + $tie_nets + 2 * $repair_cells}]

set report [open $eco_dir/reports/eco_estimate.rpt w]
puts $report [format "%-24s %8d" registers_to_swap [llength $stitch_plan]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $report [format "%-24s %8d" chain_${chain}_before $eco2_chain_length($chain)]
  puts $report [format "%-24s %8d" chain_${chain}_after [lindex $lengths $chain]]
}
puts $report [format "%-24s %8d" spare_groups [llength $sites]]
puts $report [format "%-24s %8d" spare_cells $spare_cells]
puts $report [format "%-24s %8d" placed_cells $placed_cells]
puts $report [format "%-24s %8d" repair_cells_at_most $repair_cells]
puts $report [format "%-24s %8d" nets_touched $touched]
puts $report [format "%-24s %8d" tie_nets $tie_nets]
puts $report ""
puts $report "# targets"
puts $report [format "%-24s %8d" cells_added $cells_added]
puts $report [format "%-24s %8d" cells_removed 0]
puts $report [format "%-24s %8d" nets_rerouted $nets_rerouted]
close $report
