# ============================================================================
# edit.tcl : ECO 4 spares connected and rerouted, metal only
# ============================================================================

set ::clock_tree_built 1
set checkpoint $::env(ECO_START)
set ::env(MODE) func
source flow/common/load.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
if {[info exists ::env(METAL_ONLY_SETTINGS)]} {
  source $::env(METAL_ONLY_SETTINGS)
}
source flow/eco4/plan.tcl

set eco_dir $::env(ECO_DIR)
set block   [ord::get_db_block]
set started [clock seconds]

proc eco_log {message} {
  puts [format "eco4: %4d s  %s" [expr {[clock seconds] - $::started}] $message]
}

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------

# Fillers stay: the base layers are the masks already made.
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

proc eco4_slacks {label} {
  set figures [list \
    [sta::worst_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] \
    [sta::worst_slack -min -corner slow]]
  eco_log [format "%s: func setup %.3f ns slow, hold %.3f ns fast, %.3f ns slow" $label {*}$figures]
  return $figures
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set plan {}
set plan_file [open $eco_dir/reports/eco_plan.txt]
foreach line [split [read $plan_file] "\n"] {
  if {[string match #* $line] || $line eq ""} continue
  lappend plan $line
}
close $plan_file
set signals [eco4_signals $block]
set moves   [eco4_move_pins $block $signals]
eco_log "[llength $plan] spare cells to connect"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Each used spare gets a net on its output first, so that gates can read
# one another in any order. Its inputs then leave their tie nets.
set touched_nets {}
set gate_nets [dict create]
foreach entry $plan {
  lassign $entry gate kind spare
  set inst [$block findInst $spare]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block eco4_$gate]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  dict set gate_nets $gate $net
  lappend touched_nets [$net getName]
}

foreach entry $plan {
  lassign $entry gate kind spare group distance pins
  set inst [$block findInst $spare]
  foreach {pin signal} $pins {
    if {$signal eq "low"} continue
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {![string match spare_*_tie_* [$tie getName]]} {
      error "eco4: $spare/$pin is on [$tie getName], not on a tie net"
    }
    $tie setDoNotTouch 0
    lappend touched_nets [$tie getName]
    $iterm disconnect
    if {[dict exists $gate_nets $signal]} {
      set net [dict get $gate_nets $signal]
    } else {
      set net [dict get $signals $signal net]
    }
    $iterm connect $net
    lappend touched_nets [$net getName]
  }
}

# Moved pins leave their nets for a gate's output or another signal, as
# listed before any spare was connected.
foreach entry $moves {
  lassign $entry iterm new
  lappend touched_nets [[$iterm getNet] getName]
  $iterm disconnect
  if {[dict exists $gate_nets $new]} {
    set net [dict get $gate_nets $new]
  } else {
    set net [dict get $signals $new net]
  }
  $iterm connect $net
  lappend touched_nets [$net getName]
}
eco_log "[llength $moves] pins moved"

foreach entry $plan {
  [$block findInst [lindex $entry 2]] setDoNotTouch 1
}
foreach {gate net} $gate_nets {
  $net setDoNotTouch 0
}
eco_log "[dict size $gate_nets] gate nets created"

set touched_nets [lsort -unique $touched_nets]

estimate_parasitics -placement
set place_slacks [eco4_slacks "connected"]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set reroute {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco4: touched net $name is gone"
  }
  lappend reroute $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
eco_log "[llength $reroute] nets to route"

estimate_parasitics -global_routing
set grt_slacks [eco4_slacks "global route"]
write_db $eco_dir/6_edit.odb

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------

# Every other net is held under dont_touch while the router runs, so that
# its antenna cure changes only the ECO's nets. The router may still move a
# few wires of other nets to make way, which the estimate allows for.
# Antennas are cured by a jump to a higher layer alone, since no diode can
# be added.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
  if {[lsearch -exact -sorted $touched_nets [$net getName]] < 0} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
eco_log "[llength $held] nets held"

proc eco_router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

set route_options [expr {[info exists metal_only_route_options] ? $metal_only_route_options : {}}]
set_thread_count $route_threads
set drc_report $eco_dir/reports/7_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1 {*}$route_options
set drc_count [eco_router_violations $drc_report]
set antennas [check_antennas]
eco_log "detailed route: $drc_count violations, $antennas antenna nets"
set round 0
while {$antennas > 0 && $round < 3} {
  incr round
  repair_antennas $antenna_diode -jumper_only -ratio_margin $antenna_margin
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_options
  set drc_count [eco_router_violations $drc_report]
  set antennas [check_antennas]
  eco_log "antenna round $round: $drc_count violations, $antennas antenna nets"
}
set_thread_count $::env(THREADS)

foreach net $held {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

# No cell may have come or gone, moved or changed its master.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    puts "eco4: new cell $name"
    incr changed
    continue
  }
  if {[list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] \
      ne [dict get $start_places $name]} {
    puts "eco4: cell $name changed"
    incr changed
  }
}
set removed 0
foreach name [dict keys $start_places] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
if {$changed || $removed} {
  error "eco4: $changed cells new or changed, $removed removed"
}
write_db $eco_dir/7_route.odb

# The finish stage restores no fillers, since none were removed.
close [open $eco_dir/eco_fillers.txt w]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $eco_dir/reports/7_route_antenna.rpt]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set routed_slacks [eco4_slacks "routed"]

set summary [open $eco_dir/reports/7_route.rpt w]
foreach {stage figures} [list place $place_slacks grt $grt_slacks routed $routed_slacks] {
  foreach name {func_setup_slow_ns func_hold_fast_ns func_hold_slow_ns} value $figures {
    puts $summary [format "%-26s %8.3f" ${stage}_$name $value]
  }
}
puts $summary [format "%-26s %8d" router_violations $drc_count]
puts $summary [format "%-26s %8d" antenna_violations $antennas]
puts $summary [format "%-26s %8d" antenna_rounds $round]
puts $summary [format "%-26s %8d" spares_used [llength $plan]]
puts $summary [format "%-26s %8d" cells_added 0]
puts $summary [format "%-26s %8d" cells_moved 0]
puts $summary [format "%-26s %8d" nets_rerouted [llength $reroute]]
close $summary
