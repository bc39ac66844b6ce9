# ============================================================================
# estimate.tcl : size of the ECO, worked out before any edit
# ============================================================================

set eco_dir   $::env(ECO_DIR)
set start     $::env(ECO_START)
set netlist   $eco_dir/registers/patched_paired.v
set registers $eco_dir/reports/eco_registers.rpt

source flow/eco/cones.tcl
read_db $start
set block [ord::get_db_block]

eco_plan $netlist $registers

# ----------------------------------------------------------------------------
# Nets that stay
# ----------------------------------------------------------------------------

# A touched net stays when a pin outside the swept cells and the released
# register pins is still on it.
set leaving [dict create]
foreach inst [concat $eco_dead $eco_dead_diodes] {
  foreach iterm [$inst getITerms] {
    dict set leaving $iterm 1
  }
}
foreach iterm $eco_released {
  dict set leaving $iterm 1
}
set rerouted_existing 0
set destroyed 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  set stays [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![dict exists $leaving $iterm]} {
      set stays 1
      break
    }
  }
  if {$stays} {
    incr rerouted_existing
  } else {
    incr destroyed
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set masters [dict create]
foreach cell $eco_cone_cells {
  dict incr masters $eco_master($cell)
}
foreach name $eco_new {
  dict incr masters $eco_master($name)
}
set removed_masters [dict create]
foreach inst [concat $eco_dead $eco_dead_diodes] {
  dict incr removed_masters [[$inst getMaster] getName]
}

set cut_kinds [dict create]
dict for {net cut} $eco_cut_nets {
  lassign $cut inst pin
  if {$inst eq "PORT"} {
    dict incr cut_kinds port
  } elseif {$inst in $eco_new} {
    dict incr cut_kinds new_register
  } elseif {[eco_is_register $eco_master($inst)]} {
    dict incr cut_kinds register
  } else {
    dict incr cut_kinds [string tolower [eco_master_type $eco_master($inst)]]
  }
}

set added   [expr {[llength $eco_cone_cells] + [llength $eco_new]}]
set removed [expr {[llength $eco_dead] + [llength $eco_dead_diodes] + [llength $eco_gone]}]
set rerouted [expr {[llength $eco_internal_nets] + $rerouted_existing}]

set out [open $eco_dir/reports/eco_estimate.rpt w]
puts $out [format "%-28s %8d" registers_changed [llength $eco_changed]]
puts $out [format "%-28s %8d" registers_new [llength $eco_new]]
puts $out [format "%-28s %8d" registers_gone [llength $eco_gone]]
puts $out [format "%-28s %8d" cone_cells [llength $eco_cone_cells]]
puts $out [format "%-28s %8d" cut_points [dict size $eco_cut_nets]]
puts $out [format "%-28s %8d" cells_added $added]
puts $out [format "%-28s %8d" gates_swept [llength $eco_dead]]
puts $out [format "%-28s %8d" diodes_swept [llength $eco_dead_diodes]]
puts $out [format "%-28s %8d" cells_removed $removed]
puts $out [format "%-28s %8d" nets_new [llength $eco_internal_nets]]
puts $out [format "%-28s %8d" nets_existing_rerouted $rerouted_existing]
puts $out [format "%-28s %8d" nets_removed $destroyed]
puts $out [format "%-28s %8d" nets_rerouted $rerouted]
puts $out [format "%-28s %8d" cells_moved 0]

# Targets in sign-off's terms. Repair and the clock tree add cells that the
# netlist does not hold, each with a net of its own: at most a leaf buffer
# for every four new registers, and a fifth of the cone cells for repair.
# Sign-off counts a removed net as rerouted, and the router also moves about
# a tenth as many neighbours.
set allowance       [expr {([llength $eco_new] + 3) / 4 + ([llength $eco_cone_cells] + 4) / 5}]
set target_added    [expr {$added + $allowance}]
set target_rerouted [expr {int(ceil(($rerouted + $destroyed + $allowance) * 1.1))}]
puts $out [format "%-28s %8d" target_cells_added $target_added]
puts $out [format "%-28s %8d" target_cells_removed $removed]
puts $out [format "%-28s %8d" target_nets_rerouted $target_rerouted]
puts $out ""
dict for {kind count} $cut_kinds {
  puts $out [format "cut %-24s %8d" $kind $count]
}
foreach master [lsort [dict keys $masters]] {
  puts $out [format "add %-24s %8d" $master [dict get $masters $master]]
}
foreach master [lsort [dict keys $removed_masters]] {
  puts $out [format "remove %-21s %8d" $master [dict get $removed_masters $master]]
}
close $out

# The names of the cells to remove, one a line
set out [open $eco_dir/reports/eco_removed.txt w]
foreach inst [concat $eco_dead $eco_dead_diodes] {
  puts $out [$inst getName]
}
foreach name $eco_gone {
  puts $out $name
}
close $out
puts "estimate: $added cells to add, $removed to remove, $rerouted nets to route"
