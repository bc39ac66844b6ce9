# ============================================================================
# estimate.tcl : spares and nets of ECO 4 before the edit
# ============================================================================

set ::clock_tree_built 1
set checkpoint $::env(ECO_START)
source flow/common/load.tcl
source flow/eco4/plan.tcl

set eco_dir $::env(ECO_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
file mkdir $eco_dir/reports

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

lassign [eco4_assign $block] plan signals free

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

# Each gate's output is a new net. A signal net gains the gate pins that
# read it, a tie net loses every spare input that leaves it, and each moved
# pin leaves one net for another.
set gate_nets [dict create]
set touched [dict create]
set groups [dict create]
foreach entry $plan {
  lassign $entry gate kind spare group distance pins
  dict set gate_nets $gate 1
  dict set groups $group 1
  set inst [$block findInst $spare]
  foreach {pin signal} $pins {
    if {$signal eq "low"} continue
    dict set touched [[[$inst findITerm $pin] getNet] getName] 1
    if {[dict exists $signals $signal]} {
      dict set touched [[dict get $signals $signal net] getName] 1
    }
  }
}
set moved_pins 0
foreach entry [eco4_move_pins $block $signals] {
  lassign $entry iterm new
  incr moved_pins
  dict set touched [[$iterm getNet] getName] 1
  if {[dict exists $signals $new]} {
    dict set touched [[dict get $signals $new net] getName] 1
  }
}
set nets [expr {[dict size $gate_nets] + [dict size $touched]}]

# The router may move a neighbour's wire to make way for a new one. ECO 3's
# routes moved 3 wires for 40 nets, so one net in four is allowed on top.
set neighbours [expr {($nets + 3) / 4}]
set rerouted [expr {$nets + $neighbours}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $eco_dir/reports/eco_estimate.rpt w]
puts $report [format "%-24s %8d" spares_used [llength $plan]]
foreach kind [lsort [dict keys $eco4_spare_masters]] {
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
puts $report [format "%-24s %8d" pins_moved $moved_pins]
puts $report [format "%-24s %8d" nets_new [dict size $gate_nets]]
puts $report [format "%-24s %8d" nets_changed [dict size $touched]]
puts $report [format "%-24s %8d" neighbours_at_most $neighbours]
puts $report ""
puts $report "# targets"
puts $report [format "%-24s %8d" cells_added 0]
puts $report [format "%-24s %8d" cells_removed 0]
puts $report [format "%-24s %8d" cells_moved 0]
puts $report [format "%-24s %8d" nets_rerouted $rerouted]
close $report

foreach entry $plan {
  lassign $entry gate kind spare group distance
  puts [format "eco4: %-14s %-5s %-22s group %3d %7.1f um" $gate $kind $spare $group [expr {double($distance) / $dbu}]]
}
