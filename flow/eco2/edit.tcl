# ============================================================================
# edit.tcl : scan of ECO 1's registers and spare-cell groups
# ============================================================================

# The session times shift mode through the partition's views of both
# modes, so that hold repair sees the new scan connections and the scan
# input of the partition at every corner.
set ::clock_tree_built 1
set checkpoint $::env(ECO_START)
set ::env(MODE) shift
source flow/eco2/load.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
source flow/eco2/plan.tcl

set eco_dir $::env(ECO_DIR)
set block   [ord::get_db_block]
set db      [ord::get_db]
set started [clock seconds]

proc eco_log {message} {
  puts [format "eco2: %4d s  %s" [expr {[clock seconds] - $::started}] $message]
}

proc eco_loads {net} {
  return [expr {[llength [$net getITerms]] - ([$net getFirstOutput] ne "NULL")}]
}

proc bare {name} {
  return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Start cells and fillers
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set stitch_plan {}
set spare_sites {}
set plan_file [open $eco_dir/reports/eco_plan.txt]
foreach line [split [read $plan_file] "\n"] {
  if {[string match #* $line] || $line eq ""} continue
  switch [lindex $line 0] {
    stitch {
      lassign $line kind name next chain distance
      lappend stitch_plan [list $name [$block findInst $next] $chain $distance]
    }
    site {
      lappend spare_sites [lrange $line 1 2]
    }
  }
}
close $plan_file
eco2_chains $block
eco_log "[llength $stitch_plan] registers to stitch, [llength $spare_sites] spare sites"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Scan registers in place of plain ones
# ----------------------------------------------------------------------------

# The scan register keeps the name, pins and left edge of the plain one,
# and the legaliser finds room for its extra width.
set scan_master [$db findMaster $eco2_scan_master]
set touched_nets {}
set swapped [dict create]
foreach entry $stitch_plan {
  lassign $entry name
  set flop [$block findInst $name]
  set connections {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
      lappend touched_nets [$net getName]
    }
  }
  set location [$flop getLocation]
  set orient [$flop getOrient]
  odb::dbInst_destroy $flop
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  dict set swapped $name $inst
}
eco_log "[dict size $swapped] registers swapped for $eco2_scan_master"

# ----------------------------------------------------------------------------
# Scan enable and stitch
# ----------------------------------------------------------------------------

# The enable comes from the scan_en net of the nearest chained register
# whose net still has room below the fanout limit.
proc eco2_enable_net {x y} {
  global eco2_chain scan_chains eco2_fanout_limit
  set found {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach inst $eco2_chain($chain) {
      lassign [eco2_center $inst] other_x other_y
      lappend found [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $inst]
    }
  }
  foreach entry [lsort -integer -index 0 $found] {
    set net [[[lindex $entry 1] findITerm SCE] getNet]
    if {[eco_loads $net] < $eco2_fanout_limit} {
      return $net
    }
  }
  error "eco2: no scan enable net has room near $x $y"
}

set scan_endpoints {}
set stitch_file [open $eco_dir/reports/eco_stitch.rpt w]
puts $stitch_file "# register chain ahead_of distance_um enable_net"
set repair_nets {}
foreach entry $stitch_plan {
  lassign $entry name next chain distance
  set inst [dict get $swapped $name]
  lassign [eco2_center $inst] x y

  set enable [eco2_enable_net $x $y]
  [$inst findITerm SCE] connect $enable
  lappend touched_nets [$enable getName]

  set next_scan [$next findITerm SCD]
  set chain_net [$next_scan getNet]
  $next_scan disconnect
  [$inst findITerm SCD] connect $chain_net
  set q_net [[$inst findITerm Q] getNet]
  $next_scan connect $q_net
  lappend touched_nets [$chain_net getName] [$q_net getName]
  lappend repair_nets [$chain_net getName] [$q_net getName] [[[$inst findITerm D] getNet] getName]
  lappend scan_endpoints $name [$next getName]
  puts $stitch_file [format "%s %d %s %.1f %s" $name $chain [$next getName] \
    [expr {double($distance) / [$block getDbUnitsPerMicron]}] [$enable getName]]
}
close $stitch_file

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# Cells of a group are set in two rows around its site, and the legaliser
# puts them on free sites nearby. Inputs are tied low through the group's
# own tie cells, at most the fanout limit each, and outputs stay open.
set row_height [[$db findMaster sg13g2_inv_1] getHeight]
set spare_cells {}
set spare_nets {}
set group 0
foreach site $spare_sites {
  lassign $site site_x site_y
  set group_cells {}
  set width 0
  foreach {kind master_name} $eco2_spare_mix {
    set width [expr {$width + [[$db findMaster $master_name] getWidth]}]
  }
  set x [expr {$site_x - $width / 4}]
  set y [expr {$site_y - $row_height}]
  set laid 0
  set inputs {}
  set ties {}
  foreach {kind master_name} $eco2_spare_mix {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master eco2_spare_${group}_$kind]
    if {$laid >= $width / 2 && $y < $site_y} {
      set x [expr {$site_x - $width / 4}]
      set y $site_y
    }
    set laid [expr {$laid + [$master getWidth]}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    lappend spare_cells $inst
    if {[string match tielo_* $kind]} {
      lappend ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  if {[llength $inputs] > [llength $ties] * $eco2_fanout_limit} {
    error "eco2: group $group has [llength $inputs] inputs for [llength $ties] tie cells"
  }
  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block eco2_spare_${group}_tie_$index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$index * $eco2_fanout_limit}] [expr {($index + 1) * $eco2_fanout_limit - 1}]] {
      $iterm connect $net
    }
    lappend spare_nets $net
    incr index
  }
  incr group
}
global_connect
eco_log "$group spare groups, [llength $spare_cells] cells"

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

# Every start cell but the swapped registers is locked, so that only the
# swapped registers and the spares move.
set movable [dict create]
foreach inst [concat [dict values $swapped] $spare_cells] {
  dict set movable [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose

set moved 0
set swapped_moved 0
set swapped_step 0
set moved_file [open $eco_dir/reports/eco_moved.txt w]
puts $moved_file "# swapped registers that the legaliser moved, from to (dbu)"
dict for {name place} $start_places {
  set inst [$block findInst $name]
  lassign $place x y orient status
  if {$inst eq "NULL"} {
    error "eco2: start cell $name is gone"
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    if {[dict exists $swapped $name]} {
      incr swapped_moved
      puts $moved_file "$name $x $y [join [$inst getLocation]]"
      lassign [$inst getLocation] new_x new_y
      set swapped_step [expr {max($swapped_step, abs($new_x - $x) + abs($new_y - $y))}]
    } else {
      incr moved
      puts "eco2: start cell $name moved"
    }
  }
}
close $moved_file
eco_log "$swapped_moved swapped registers moved (largest step\
  [format %.1f [expr {double($swapped_step) / [$block getDbUnitsPerMicron]}]] um), $moved other start cells moved"
if {$moved} {
  error "eco2: $moved start cells moved in legalisation"
}
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# Reach of the groups as placed, from the centre of each group's cells
set centres {}
for {set index 0} {$index < $group} {incr index} {
  set x_min 1e18
  set y_min 1e18
  set x_max -1e18
  set y_max -1e18
  foreach {kind master_name} $eco2_spare_mix {
    set box [[$block findInst eco2_spare_${index}_$kind] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  lappend centres [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]]
}
set farthest 0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || [eco2_is_spare $inst]} continue
  lassign [eco2_center $inst] x y
  set best 1e18
  foreach centre $centres {
    set best [expr {min($best, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
  }
  set farthest [expr {max($farthest, $best)}]
}
set farthest [expr {$farthest / [$block getDbUnitsPerMicron]}]
eco_log [format "farthest cell %.1f um from a spare group" $farthest]
if {$farthest > 100.0} {
  error "eco2: a cell lies [format %.1f $farthest] um from the nearest spare group"
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
foreach inst [dict values $swapped] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets [$net getName]
    }
  }
}
set touched_nets [lsort -unique $touched_nets]

# ----------------------------------------------------------------------------
# Shift timing of the ECO's connections
# ----------------------------------------------------------------------------

# The new scan connections end on the scan data pins of the swapped
# registers and of the registers that follow them. The partition's scan
# input is timed through its views.
set partition_scan_in [[$block findInst $partition_instance] findITerm scan_in]
lappend repair_nets [[$partition_scan_in getNet] getName]
set scan_pins [get_pins [string map {\\[ [ \\] ]} $partition_instance]/scan_in]
foreach name [lsort -unique $scan_endpoints] {
  lappend scan_pins [get_pins [string map {\\[ [ \\] ]} $name]/SCD]
}
eco_log "[llength $scan_pins] scan endpoints of the ECO"

proc eco_worst {pins delay corner} {
  set worst 1e9
  foreach path [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc eco_slacks {label} {
  global scan_pins
  set figures [list \
    [sta::worst_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] \
    [sta::worst_slack -min -corner slow] \
    [eco_worst $scan_pins min fast] \
    [eco_worst $scan_pins min slow]]
  eco_log [format "%s: shift setup %.3f ns slow, hold %.3f ns fast, %.3f ns slow; ECO scan pins hold %.3f fast, %.3f slow" \
    $label {*}$figures]
  return $figures
}

estimate_parasitics -placement
set place_slacks [eco_slacks "placement"]

# ----------------------------------------------------------------------------
# Repair on touched nets
# ----------------------------------------------------------------------------

# Every other cell and net is marked dont_touch, so that the repairs size
# and buffer only the swapped registers, their data nets, the new scan
# connections and the partition's scan input.
set free_insts [dict create]
foreach name [dict keys $swapped] {
  dict set free_insts $name 1
}
set free_nets [dict create]
foreach name $repair_nets {
  dict set free_nets $name 1
}
set marked_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $free_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend marked_insts $inst
  }
}
set marked_nets {}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend marked_nets $net
  }
}

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

foreach inst $marked_insts {
  $inst setDoNotTouch 0
}
foreach net $marked_nets {
  $net setDoNotTouch 0
}

set new_names [dict create]
foreach inst $spare_cells {
  dict set new_names [$inst getName] 1
}
set repair_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] && ![dict exists $new_names $name]} {
    $inst rename eco2_repair_$repair_count
    dict set new_names eco2_repair_$repair_count 1
    incr repair_count
  }
}
set repair_net_count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_nets $name] && ![string match eco2_* $name]} {
    $net rename eco2_repair_net_$repair_net_count
    incr repair_net_count
  }
}
estimate_parasitics -placement
eco_slacks "after repair"
eco_log "$repair_count cells added by repair"

set moved 0
foreach inst $locked {
  lassign [dict get $start_places [$inst getName]] x y
  if {[$inst getLocation] ne [list $x $y]} {
    incr moved
  }
}
if {$moved} {
  error "eco2: $moved start cells moved in repair"
}

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------

set reroute {}
foreach name $touched_nets {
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
set grt_slacks [eco_slacks "global route"]
write_db $eco_dir/6_edit.odb

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------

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

set diode_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] && ![dict exists $new_names $name]} {
    $inst rename eco2_diode_$diode_count
    dict set new_names eco2_diode_$diode_count 1
    incr diode_count
  }
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  lassign $place x y orient status
  if {[dict exists $swapped $name]} continue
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

set kinds [dict create spares 0 repair 0 diodes 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} continue
  if {[string match eco2_spare_* $name]} {
    dict incr kinds spares
  } elseif {[string match eco2_repair_* $name]} {
    dict incr kinds repair
  } elseif {[string match eco2_diode_* $name]} {
    dict incr kinds diodes
  } else {
    error "eco2: new cell $name of no known kind"
  }
}
set added_cells [tcl::mathop::+ {*}[dict values $kinds]]

set routed_slacks [eco_slacks "routed"]
set summary [open $eco_dir/reports/7_route.rpt w]
foreach {stage figures} [list place $place_slacks grt $grt_slacks routed $routed_slacks] {
  foreach name {shift_setup_slow_ns shift_hold_fast_ns shift_hold_slow_ns scan_hold_fast_ns scan_hold_slow_ns} value $figures {
    puts $summary [format "%-26s %8.3f" ${stage}_$name $value]
  }
}
puts $summary [format "%-26s %8d" router_violations $drc_count]
puts $summary [format "%-26s %8d" antenna_violations $antennas]
puts $summary [format "%-26s %8d" antenna_rounds $round]
puts $summary [format "%-26s %8d" registers_swapped [dict size $swapped]]
puts $summary [format "%-26s %8d" spare_groups $group]
puts $summary [format "%-26s %8d" cells_added $added_cells]
dict for {kind count} $kinds {
  puts $summary [format "%-26s %8d" cells_added_$kind $count]
}
puts $summary [format "%-26s %8d" cells_moved $moved]
puts $summary [format "%-26s %8d" nets_rerouted [llength $reroute]]
puts $summary [format "%-26s %8d" fillers_removed $fillers]
eco2_chains $block
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $summary [format "%-26s %8d" chain_${chain}_length $eco2_chain_length($chain)]
}
close $summary
