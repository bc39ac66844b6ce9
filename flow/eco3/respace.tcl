# ============================================================================
# respace.tcl : wider spacing for wires beside the late nets
# ============================================================================

# ECO 2 rerouted the reset, scan enable and scan data nets of the registers
# that it swapped, and some of them now run on the track next to the output
# nets of these cells, on the two worst functional paths (into
# lane_sum[1][28] and lane_sum[2][28]).
set respace_cells   {eco1_repair_94 eco1_333 eco1_369 eco1_911}
set respace_rule    eco3_respace
set respace_factor  2
set respace_min_run 5.0

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------

proc respace_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $segments
}

# Parallel run nearer than the new spacing
proc respace_run {late_segments other_segments} {
  set run 0
  foreach other $other_segments {
    lassign $other layer x_min y_min x_max y_max
    if {![info exists ::respace_gap($layer)]} continue
    foreach segment $late_segments {
      lassign $segment late_layer late_x_min late_y_min late_x_max late_y_max
      if {$late_layer ne $layer} continue
      set overlap_x [expr {min($x_max, $late_x_max) - max($x_min, $late_x_min)}]
      set overlap_y [expr {min($y_max, $late_y_max) - max($y_min, $late_y_min)}]
      if {$overlap_x > 0 && $overlap_y <= 0 && -$overlap_y < $::respace_gap($layer)} {
        incr run $overlap_x
      } elseif {$overlap_y > 0 && $overlap_x <= 0 && -$overlap_x < $::respace_gap($layer)} {
        incr run $overlap_y
      }
    }
  }
  return $run
}

# ----------------------------------------------------------------------------
# Late nets
# ----------------------------------------------------------------------------

set late_nets {}
foreach name $respace_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "respace: no cell $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend late_nets [$iterm getNet]
    }
  }
}

# ----------------------------------------------------------------------------
# Neighbours
# ----------------------------------------------------------------------------

set lowest  [[$tech findLayer $::min_signal_layer] getRoutingLevel]
set highest [[$tech findLayer $::max_signal_layer] getRoutingLevel]
set reach 0
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= $lowest && $level <= $highest} {
    set ::respace_gap($layer) [expr {$respace_factor * [$layer getSpacing]}]
    set reach [expr {max($reach, $::respace_gap($layer) + [$layer getWidth])}]
  }
}

# Clock nets and nets with a rule of their own are left alone, because a
# new route would move the latency of every register behind them.
set neighbours {}
foreach late $late_nets {
  if {[$late getWire] eq "NULL"} continue
  set late_segments [respace_segments $late]
  set box [[$late getWire] getBBox]
  set x_min [expr {[$box xMin] - $reach}]
  set y_min [expr {[$box yMin] - $reach}]
  set x_max [expr {[$box xMax] + $reach}]
  set y_max [expr {[$box yMax] + $reach}]
  foreach net [$block getNets] {
    if {$net eq $late || [$net getSigType] ni {SIGNAL RESET SCAN} || [$net isDoNotTouch]} continue
    if {[$net getNonDefaultRule] ne "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set other [$wire getBBox]
    if {[$other xMax] < $x_min || [$other xMin] > $x_max || [$other yMax] < $y_min || [$other yMin] > $y_max} continue
    set run [respace_run $late_segments [respace_segments $net]]
    if {$run >= $respace_min_run * $dbu} {
      lappend neighbours $net
      puts [format "respace: %s runs %.1f um beside %s" [$net getName] [expr {double($run) / $dbu}] [$late getName]]
    }
  }
}
set neighbours [lsort -unique $neighbours]

# ----------------------------------------------------------------------------
# Rule and wires
# ----------------------------------------------------------------------------

# The late nets keep their wires. Their neighbours are routed again at
# double spacing, and the router moves a few other wires to make room.
if {$neighbours ne {} && [$tech findNonDefaultRule $respace_rule] eq "NULL"} {
  create_ndr -name $respace_rule -spacing *$respace_factor -width *1
}
foreach net $neighbours {
  assign_ndr -ndr $respace_rule -net [$net getName]
  odb::dbWire_destroy [$net getWire]
  lappend ::touched_nets [$net getName]
}
puts "respace: [llength $neighbours] nets dropped beside [llength $late_nets] late nets"
