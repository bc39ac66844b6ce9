# ============================================================================
# estimate.tcl : spares and nets of the metal-only ECO before the edit
# ============================================================================

set ::clock_tree_built 1
set checkpoint $::env(ECO_START)
source flow/common/load.tcl
source flow/eco3/plan.tcl

set eco_dir $::env(ECO_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
file mkdir $eco_dir/reports

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

lassign [eco3_assign $block] plan signals free

set plan_file [open $eco_dir/reports/eco_plan.txt w]
puts $plan_file "# gate kind spare group distance_um pins"
foreach entry $plan {
  lassign $entry gate kind spare group distance pins
  puts $plan_file [list $gate $kind $spare $group [format %.1f [expr {double($distance) / $dbu}]] $pins]
}
close $plan_file

# ----------------------------------------------------------------------------
# Nets that the edit touches
# ----------------------------------------------------------------------------

# Each gate's output is a new net. A source net gains the gate's pin, a
# sink's data net loses the register's D pin for the gate's, and a tie net
# loses every spare input that leaves it.
set nets [dict create]
set new_nets 0
set tie_nets [dict create]
set groups [dict create]
foreach entry $plan {
  lassign $entry gate kind spare group distance pins
  incr new_nets
  dict set groups $group 1
  set inst [$block findInst $spare]
  foreach {pin signal} $pins {
    if {$signal eq "low"} continue
    dict set tie_nets [[[$inst findITerm $pin] getNet] getName] 1
    if {[dict exists $signals $signal]} {
      dict set nets [[dict get $signals $signal net] getName] 1
    }
  }
}
# Nets beside the slowest paths that are routed again at wider spacing
set ::touched_nets {}
if {[file exists flow/eco3/respace.tcl]} {
  source flow/eco3/respace.tcl
}
set respaced [llength [lsort -unique $::touched_nets]]
set touched [expr {$new_nets + [dict size $nets] + [dict size $tie_nets] + $respaced}]

# The router may move a neighbour's wire to make way for a new one. In the
# trial routes it moved 3 wires for the 40 nets of the spare cells and 22
# for the 4 nets respaced at double spacing, so one net in four and six for
# each respaced net are allowed on top.
set neighbours [expr {($touched - $respaced + 3) / 4 + 6 * $respaced}]
set rerouted [expr {$touched + $neighbours}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $eco_dir/reports/eco_estimate.rpt w]
puts $report [format "%-24s %8d" spares_used [llength $plan]]
foreach kind [lsort [dict keys $eco3_spare_masters]] {
  set used 0
  foreach entry $plan {
    if {[lindex $entry 1] eq $kind} {
      incr used
    }
  }
  set left [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
  puts $report [format "%-24s %8d" spares_used_$kind $used]
  puts $report [format "%-24s %8d" spares_left_$kind $left]
}
puts $report [format "%-24s %8d" groups_used [dict size $groups]]
puts $report [format "%-24s %8d" nets_new $new_nets]
puts $report [format "%-24s %8d" nets_gaining_pins [dict size $nets]]
puts $report [format "%-24s %8d" tie_nets_losing_pins [dict size $tie_nets]]
puts $report [format "%-24s %8d" nets_respaced $respaced]
puts $report [format "%-24s %8d" neighbours_at_most $neighbours]
puts $report ""
puts $report "# targets"
puts $report [format "%-24s %8d" cells_added 0]
puts $report [format "%-24s %8d" cells_removed 0]
puts $report [format "%-24s %8d" cells_moved 0]
puts $report [format "%-24s %8d" nets_rerouted $rerouted]
close $report
