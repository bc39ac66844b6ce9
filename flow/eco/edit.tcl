# ============================================================================
# edit.tcl : patched cones placed and routed in the release top
# ============================================================================

set ::clock_tree_built 1
set checkpoint $::env(ECO_START)
source flow/common/load.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
source flow/eco/cones.tcl

set eco_dir $::env(ECO_DIR)
set block   [ord::get_db_block]
set db      [ord::get_db]
set started [clock seconds]

proc eco_log {message} {
  puts [format "eco: %4d s  %s" [expr {[clock seconds] - $::started}] $message]
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

eco_plan $eco_dir/registers/patched_paired.v $eco_dir/reports/eco_registers.rpt
eco_log "[llength $eco_cone_cells] cone cells, [llength $eco_new] new registers, [llength $eco_dead] gates to sweep"

# ----------------------------------------------------------------------------
# Start cells and fillers
# ----------------------------------------------------------------------------

# Fillers are listed so that those clear of the new cells come back with
# their own names and places.
set filler_file [open $eco_dir/eco_fillers.txt w]
set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    puts $filler_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr fillers
  }
}
close $filler_file
eco_log "$fillers fillers removed"

set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set net_count 0
proc eco_new_net {} {
  global block net_count
  set net [odb::dbNet_create $block eco1_net_$net_count]
  incr net_count
  return $net
}

# Patched cell name to database instance, and patched net name to
# database net, for everything that the edit creates.
set new_insts [dict create]
set new_nets  [dict create]

foreach name $eco_new {
  set inst [odb::dbInst_create $block [$db findMaster $eco_master($name)] $name]
  dict set new_insts $name $inst
}
set cell_count 0
foreach cell $eco_cone_cells {
  set inst [odb::dbInst_create $block [$db findMaster $eco_master($cell)] eco1_$cell_count]
  dict set new_insts $cell $inst
  incr cell_count
}
foreach net $eco_internal_nets {
  dict set new_nets $net [eco_new_net]
}

proc eco_net_for {net} {
  global new_nets eco_cut_nets
  if {[dict exists $new_nets $net]} {
    return [dict get $new_nets $net]
  }
  set db_net [eco_cut_db_net $net]
  if {$db_net eq "NULL"} {
    # an output that the start leaves open gets a net of its own
    lassign [dict get $eco_cut_nets $net] inst pin
    set db_net [eco_new_net]
    [[[ord::get_db_block] findInst $inst] findITerm $pin] connect $db_net
    dict set new_nets $net $db_net
  }
  return $db_net
}

# Clock and reset of new registers come later, from their neighbours.
foreach cell [concat $eco_cone_cells $eco_new] {
  set inst [dict get $new_insts $cell]
  dict for {pin net} $eco_pins($cell) {
    if {$cell in $eco_new && $pin in {CLK RESET_B}} continue
    [$inst findITerm $pin] connect [eco_net_for $net]
  }
}
global_connect

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

set rewired 0
foreach name $eco_changed {
  set pin [eco_endpoint $name]
  set endpoint [[$block findInst $name] findITerm $pin]
  $endpoint disconnect
  $endpoint connect [eco_net_for [dict get $eco_pins($name) $pin]]
  incr rewired
}
eco_log "$rewired D and enable pins rewired"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

set removed_cells 0
foreach inst [concat $eco_dead $eco_dead_diodes] {
  odb::dbInst_destroy $inst
  incr removed_cells
}
foreach name $eco_gone {
  odb::dbInst_destroy [$block findInst $name]
  incr removed_cells
}
set removed_nets 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}

# A second pass finds nothing when the plan was complete.
set left_over 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![eco_sweepable [$driver getInst]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![eco_is_diode $iterm]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    incr left_over
  }
}
eco_log "$removed_cells cells and $removed_nets nets swept, $left_over gates left without loads"
if {$left_over} {
  error "eco: $left_over gates drive nothing after the sweep"
}

# ----------------------------------------------------------------------------
# Places of new cells
# ----------------------------------------------------------------------------

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_net_anchor {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [eco_center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

# Each new cell is drawn to the start cells on its nets and to the other
# new cells that share a net with it, and settles after a few rounds.
set anchors [dict create]
set members [dict create]
foreach cell [concat $eco_cone_cells $eco_new] {
  dict set anchors $cell {}
  dict for {pin net} $eco_pins($cell) {
    if {$cell in $eco_new && $pin in {CLK RESET_B}} continue
    if {[dict exists $eco_cut_nets $net] && ![dict exists $new_nets $net]} {
      set anchor [eco_net_anchor [eco_cut_db_net $net]]
      if {$anchor ne ""} {
        dict lappend anchors $cell $anchor
      }
    } else {
      dict lappend members $net $cell
    }
  }
}
foreach name $eco_changed {
  set net [dict get $eco_pins($name) [eco_endpoint $name]]
  if {[dict exists $members $net]} {
    foreach cell [dict get $members $net] {
      dict lappend anchors $cell [eco_center [$block findInst $name]]
    }
  }
}

set all_x 0
set all_y 0
set all_count 0
dict for {cell points} $anchors {
  foreach point $points {
    set all_x [expr {$all_x + [lindex $point 0]}]
    set all_y [expr {$all_y + [lindex $point 1]}]
    incr all_count
  }
}
set middle [list [expr {$all_x / max($all_count, 1)}] [expr {$all_y / max($all_count, 1)}]]

set places [dict create]
dict for {cell points} $anchors {
  dict set places $cell $middle
}
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  dict for {cell points} $anchors {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
    dict for {pin net} $eco_pins($cell) {
      if {![dict exists $members $net]} continue
      foreach other [dict get $members $net] {
        if {$other eq $cell} continue
        lassign [dict get $places $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set next $cell [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      dict set next $cell [dict get $places $cell]
    }
  }
  set places $next
}

dict for {cell place} $places {
  set inst [dict get $new_insts $cell]
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock and reset of new registers
# ----------------------------------------------------------------------------

proc eco_loads {net} {
  return [expr {[llength [$net getITerms]] - ([$net getFirstOutput] ne "NULL")}]
}

# Start registers with the clock and reset of a new one in the patched
# netlist, nearest first.
proc eco_neighbours {name x y} {
  global eco_instances eco_new eco_master eco_pins block
  set clock_net [dict get $eco_pins($name) CLK]
  set reset_net [dict get $eco_pins($name) RESET_B]
  set found {}
  foreach other $eco_instances {
    if {$other in $eco_new || ![eco_is_register $eco_master($other)]} continue
    if {![dict exists $eco_pins($other) CLK] || [dict get $eco_pins($other) CLK] ne $clock_net} continue
    if {![dict exists $eco_pins($other) RESET_B] || [dict get $eco_pins($other) RESET_B] ne $reset_net} continue
    set inst [$block findInst $other]
    if {$inst eq "NULL"} continue
    lassign [eco_center $inst] other_x other_y
    lappend found [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $inst]
  }
  if {![llength $found]} {
    error "eco: no start register shares the clock and reset of $name"
  }
  return [lsort -integer -index 0 $found]
}

# A new register goes on the leaf of the nearest neighbour whose leaf has
# room below the kit's fanout limit of 8. Where none of the nearest
# neighbours' leaves has room, a sibling leaf buffer of the same cell is
# hung on the parent net of the nearest one with room, so that the new
# register sees the same depth of tree. The reset comes from the nearest
# neighbour whose reset net still has room.
set fanout_limit 8
set search_depth 24
set sibling_leaves [dict create]
set sibling_count 0
set clock_cells {}
foreach name $eco_new {
  set inst [dict get $new_insts $name]
  lassign [dict get $places $name] x y
  set neighbours [eco_neighbours $name $x $y]
  set nearest [lindex $neighbours 0 1]
  set candidates [lrange $neighbours 0 [expr {$search_depth - 1}]]

  set leaf ""
  foreach neighbour $candidates {
    set candidate [[[lindex $neighbour 1] findITerm CLK] getNet]
    if {[eco_loads $candidate] < $fanout_limit} {
      set leaf $candidate
      break
    }
  }
  if {$leaf eq ""} {
    foreach neighbour $candidates {
      set leaf_buffer [[[[lindex $neighbour 1] findITerm CLK] getNet] getFirstOutput]
      if {$leaf_buffer eq "NULL"} continue
      set leaf_buffer [$leaf_buffer getInst]
      set parent [[$leaf_buffer findITerm A] getNet]
      if {[dict exists $sibling_leaves [$parent getName]] &&
          [eco_loads [dict get $sibling_leaves [$parent getName]]] < $fanout_limit} {
        set leaf [dict get $sibling_leaves [$parent getName]]
        break
      }
      if {[eco_loads $parent] >= $fanout_limit} continue
      set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco1_clock_leaf_$sibling_count]
      set sibling [odb::dbNet_create $block eco1_clock_net_$sibling_count]
      $sibling setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $sibling
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      dict set new_insts eco1_clock_leaf_$sibling_count $buffer
      dict set places eco1_clock_leaf_$sibling_count [list $x $y]
      dict set sibling_leaves [$parent getName] $sibling
      lappend eco_touched_nets [$parent getName]
      lappend clock_cells [$buffer getName]
      incr sibling_count
      set leaf $sibling
      break
    }
  }
  if {$leaf eq ""} {
    error "eco: no leaf or parent net near $name has room for another clock load"
  }
  [$inst findITerm CLK] connect $leaf
  lappend eco_touched_nets [$leaf getName]

  set reset ""
  foreach neighbour $neighbours {
    set candidate [[[lindex $neighbour 1] findITerm RESET_B] getNet]
    if {[eco_loads $candidate] < $fanout_limit} {
      set reset $candidate
      break
    }
  }
  if {$reset eq ""} {
    error "eco: every reset net of the neighbours of $name is full"
  }
  [$inst findITerm RESET_B] connect $reset
  lappend eco_touched_nets [$reset getName]
  eco_log "$name on [$leaf getName] (nearest [$nearest getName]), reset [$reset getName]"
}
global_connect
set eco_touched_nets [lsort -unique $eco_touched_nets]

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

# Start cells are locked so that only new cells move. They stay locked
# through repair and routing, since the repairs and the diode repair
# legalise too, and are set back to PLACED before the database is written.
set new_names [dict create]
dict for {cell inst} $new_insts {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose

set moved 0
set gone 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
    continue
  }
  lassign $place x y orient status
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    incr moved
    puts "eco: start cell $name moved"
  }
}
set displacement 0
dict for {cell inst} $new_insts {
  lassign [dict get $places $cell] x y
  lassign [eco_center $inst] placed_x placed_y
  set displacement [expr {max($displacement, abs($placed_x - $x) + abs($placed_y - $y))}]
}
eco_log "[dict size $new_insts] cells placed, $moved start cells moved, $gone removed,\
  [format %.1f [expr {double($displacement) / [$block getDbUnitsPerMicron]}]] um largest legalisation step"
if {$moved} {
  error "eco: $moved start cells moved in legalisation"
}

# ----------------------------------------------------------------------------
# Timing of the ECO's endpoints
# ----------------------------------------------------------------------------

# Endpoints of the ECO: changed and new registers, and the start
# registers that new cells feed.
set eco_endpoints {}
foreach name [concat $eco_changed $eco_new] {
  lappend eco_endpoints [get_pins [string map {\\[ [ \\] ]} $name]/[eco_endpoint $name]]
}

proc eco_slacks {label} {
  global eco_endpoints
  set setup [sta::worst_slack -max -corner slow]
  set hold  [sta::worst_slack -min -corner fast]
  set eco_setup 1e9
  set eco_hold  1e9
  foreach path [find_timing_paths -to $eco_endpoints -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1] {
    set eco_setup [expr {min($eco_setup, [get_property $path slack])}]
  }
  foreach path [find_timing_paths -to $eco_endpoints -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1] {
    set eco_hold [expr {min($eco_hold, [get_property $path slack])}]
  }
  eco_log [format "%s: setup %.3f ns slow (ECO endpoints %.3f), hold %.3f ns fast (ECO endpoints %.3f)" \
    $label $setup $eco_setup $hold $eco_hold]
  return [list $setup $eco_setup $hold $eco_hold]
}

estimate_parasitics -placement
lassign [eco_slacks "placement"] place_setup place_eco_setup place_hold place_eco_hold

# ----------------------------------------------------------------------------
# Repair on new cells and nets
# ----------------------------------------------------------------------------

# Every start cell and start net is marked dont_touch for the repairs, so
# that they size and buffer only what the ECO added. A start net that the
# new cones took over the fanout limit stays free, so that it can be
# buffered. The marks are taken off again afterwards, and cells that repair
# adds are renamed eco1_*.
set repaired 0
if {$place_eco_setup < $setup_margin || $place_eco_hold < $hold_margin} {
  set new_net_names [dict create]
  dict for {name net} $new_nets {
    dict set new_net_names [$net getName] 1
  }
  foreach net [$block getNets] {
    if {[string match eco1_* [$net getName]]} {
      dict set new_net_names [$net getName] 1
    }
  }
  foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [eco_loads $net] > $fanout_limit} {
      dict set new_net_names $name 1
      eco_log "$name has [eco_loads $net] loads and may be buffered"
    }
  }
  set marked_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend marked_insts $inst
    }
  }
  set marked_nets {}
  foreach net [$block getNets] {
    if {![dict exists $new_net_names [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend marked_nets $net
    }
  }

  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  if {$place_eco_setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  foreach inst $marked_insts {
    $inst setDoNotTouch 0
  }
  foreach net $marked_nets {
    $net setDoNotTouch 0
  }

  set repair_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] && ![dict exists $new_names $name]} {
      $inst rename eco1_repair_$repair_count
      dict set new_names eco1_repair_$repair_count 1
      incr repair_count
    }
  }
  set repair_net_count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_nets $name] && ![string match eco1_* $name]} {
      $net rename eco1_repair_net_$repair_net_count
      incr repair_net_count
    }
  }
  set repaired $repair_count
  estimate_parasitics -placement
  eco_slacks "after repair"
  eco_log "$repair_count cells added by repair"
}

set moved 0
foreach inst $locked {
  lassign [dict get $start_places [$inst getName]] x y
  if {[$inst getLocation] ne [list $x $y]} {
    incr moved
  }
}
if {$moved} {
  error "eco: $moved start cells moved in repair"
}

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------

# Wires of every net whose pins changed are dropped, so that the router
# takes them up again.
# New nets are those without a wire, repair's among them.
set reroute {}
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend reroute $net
  }
}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 1} {
    lappend reroute $net
  }
}
set reroute [lsort -unique $reroute]
set destroyed 0
foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
eco_log "[llength $reroute] nets to route, $destroyed wires dropped"

estimate_parasitics -global_routing
lassign [eco_slacks "global route"] grt_setup grt_eco_setup grt_hold grt_eco_hold
write_db $eco_dir/6_edit.odb

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------

# Each round of diode repair needs another detailed route. After three
# rounds, what is left stands in the report.
proc eco_router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

set_thread_count $route_threads
set drc_report $eco_dir/reports/7_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
set drc_count [eco_router_violations $drc_report]
set antennas [check_antennas]
eco_log "detailed route: $drc_count violations, $antennas antenna nets"
set round 0
while {$antennas > 0 && $round < 3} {
  incr round
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  set drc_count [eco_router_violations $drc_report]
  set antennas [check_antennas]
  eco_log "antenna round $round: $drc_count violations, $antennas antenna nets"
}
set_thread_count $::env(THREADS)

# Diodes from the rounds above are new cells too.
set diode_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] && ![dict exists $new_names $name]} {
    $inst rename eco1_diode_$diode_count
    dict set new_names eco1_diode_$diode_count 1
    incr diode_count
  }
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign $place x y orient status
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
    incr moved
  }
}
write_db $eco_dir/7_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $eco_dir/reports/7_route_antenna.rpt]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set removed_cells [expr {[llength $eco_dead] + [llength $eco_dead_diodes] + [llength $eco_gone]}]

# Counted on the database, since repair also takes out some of the
# cones' own buffers.
set kinds [dict create cones 0 registers 0 clock 0 repair 0 diodes 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} continue
  if {[string match eco1_clock_leaf_* $name]} {
    dict incr kinds clock
  } elseif {[string match eco1_repair_* $name]} {
    dict incr kinds repair
  } elseif {[string match eco1_diode_* $name]} {
    dict incr kinds diodes
  } elseif {[string match eco1_* $name]} {
    dict incr kinds cones
  } else {
    dict incr kinds registers
  }
}
set added_cells [tcl::mathop::+ {*}[dict values $kinds]]

set summary [open $eco_dir/reports/7_route.rpt w]
puts $summary [format "%-26s %8.3f" place_eco_setup_slow_ns $place_eco_setup]
puts $summary [format "%-26s %8.3f" place_eco_hold_fast_ns $place_eco_hold]
puts $summary [format "%-26s %8.3f" grt_setup_wns_slow_ns $grt_setup]
puts $summary [format "%-26s %8.3f" grt_hold_wns_fast_ns $grt_hold]
puts $summary [format "%-26s %8.3f" setup_wns_slow_ns [sta::worst_slack -max -corner slow]]
puts $summary [format "%-26s %8.3f" setup_tns_slow_ns [sta::total_negative_slack -max -corner slow]]
puts $summary [format "%-26s %8.3f" hold_wns_fast_ns [sta::worst_slack -min -corner fast]]
puts $summary [format "%-26s %8.3f" hold_tns_fast_ns [sta::total_negative_slack -min -corner fast]]
puts $summary [format "%-26s %8.3f" hold_wns_slow_ns [sta::worst_slack -min -corner slow]]
puts $summary [format "%-26s %8d" router_violations $drc_count]
puts $summary [format "%-26s %8d" antenna_violations $antennas]
puts $summary [format "%-26s %8d" antenna_rounds $round]
puts $summary [format "%-26s %8d" cells_added $added_cells]
dict for {kind count} $kinds {
  puts $summary [format "%-26s %8d" cells_added_$kind $count]
}
puts $summary [format "%-26s %8d" cells_removed $removed_cells]
puts $summary [format "%-26s %8d" cells_moved $moved]
puts $summary [format "%-26s %8d" nets_rerouted [llength $reroute]]
puts $summary [format "%-26s %8d" fillers_removed $fillers]
close $summary
eco_slacks "routed"
report_checks -to $eco_endpoints -path_delay max -corner slow -format full_clock_expanded > $eco_dir/reports/7_route_eco_setup.rpt
report_checks -to $eco_endpoints -path_delay min -corner fast -format full_clock_expanded > $eco_dir/reports/7_route_eco_hold.rpt
