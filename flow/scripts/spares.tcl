# ============================================================================
# spares.tcl : spare-cell groups of the chip top
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Points to cover
# ----------------------------------------------------------------------------

# The groups must also reach the cells that the clock tree, repair and
# antenna fixes add later, so they cover the rows rather than today's cells.
# Each row is sampled along its centre line.
set step [expr {$spare_sample_step * $dbu}]
set point_x {}
set point_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  for {set x [expr {[$box xMin] + $step / 2.0}]} {$x < [$box xMax]} {set x [expr {$x + $step}]} {
    lappend point_x $x
    lappend point_y $y
  }
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

# Sites start on a triangular lattice whose covering radius is the site
# reach, and each lattice point moves to the nearest row point. A point
# that lands within half a spacing of a site already taken is dropped.
# Sites are then added at the farthest row point until every point is
# within reach.
set reach   [expr {$spare_site_reach * $dbu}]
set spacing [expr {$reach * sqrt(3.0)}]
set pitch   [expr {$spacing * sqrt(3.0) / 2.0}]
set core    [$block getCoreArea]

set sites {}
set row 0
for {set y [$core yMin]} {$y < [$core yMax] + $pitch} {set y [expr {$y + $pitch}]} {
  set offset [expr {$row % 2 ? $spacing / 2.0 : 0.0}]
  for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax] + $spacing} {set x [expr {$x + $spacing}]} {
    set nearest 1e30
    foreach other_x $point_x other_y $point_y {
      set distance [expr {($other_x - $x) ** 2 + ($other_y - $y) ** 2}]
      if {$distance < $nearest} {
        set nearest $distance
        set site [list $other_x $other_y]
      }
    }
    if {sqrt($nearest) > $reach} continue
    set crowded 0
    foreach other $sites {
      if {hypot([lindex $other 0] - [lindex $site 0], [lindex $other 1] - [lindex $site 1]) < $spacing / 2.0} {
        set crowded 1
        break
      }
    }
    if {!$crowded} {
      lappend sites $site
    }
  }
  incr row
}
set lattice_sites [llength $sites]

set nearest {}
foreach x $point_x y $point_y {
  set best 1e30
  foreach site $sites {
    set best [expr {min($best, hypot([lindex $site 0] - $x, [lindex $site 1] - $y))}]
  }
  lappend nearest $best
}
while 1 {
  set far 0.0
  set far_index -1
  set index 0
  foreach distance $nearest {
    if {$distance > $far} {
      set far $distance
      set far_index $index
    }
    incr index
  }
  if {$far <= $reach} break

  set site_x [lindex $point_x $far_index]
  set site_y [lindex $point_y $far_index]
  lappend sites [list $site_x $site_y]
  set index 0
  foreach x $point_x y $point_y {
    lset nearest $index [expr {min([lindex $nearest $index], hypot($site_x - $x, $site_y - $y))}]
    incr index
  }
}
puts "spares: [llength $sites] sites, $lattice_sites from the lattice, over [llength $point_x] row points"

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# A group is laid out in two rows around its site, and legalisation moves
# its cells onto free sites nearby. Each input is tied low through one of
# the group's own tie cells and every output stays open. The flop's clock
# is tied with the rest, so it stays off the clock tree and the chains.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width 0
foreach {kind master_name} $spare_mix {
  incr group_width [[$db findMaster $master_name] getWidth]
}

set spare_cells {}
set spare_nets {}
set group 0
foreach site $sites {
  lassign $site site_x site_y
  set x [expr {$site_x - $group_width / 4.0}]
  set y [expr {$site_y - $row_height}]
  set laid 0
  set inputs {}
  set ties {}
  foreach {kind master_name} $spare_mix {
    set master [$db findMaster $master_name]
    if {$laid >= $group_width / 2 && $y < $site_y} {
      set x [expr {$site_x - $group_width / 4.0}]
      set y $site_y
    }
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend spare_cells $inst
    incr laid [$master getWidth]
    set x [expr {$x + [$master getWidth]}]

    set cell_inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend cell_inputs $iterm
      }
    }
    if {[llength $cell_inputs]} {
      lappend inputs {*}$cell_inputs
    } else {
      lappend ties $inst
    }
  }
  if {[llength $inputs] > [llength $ties] * $spare_tie_fanout} {
    error "spares: [llength $inputs] inputs for [llength $ties] tie cells in a group"
  }

  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block spare_${group}_tie_$index]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend spare_nets $net
    incr index
  }
  incr group
}
global_connect

# Marked only now, since the database refuses to connect a dont_touch cell
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

detailed_placement
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Reach and area
# ----------------------------------------------------------------------------

# Cells are measured as the spare check measures them, from each cell's
# centre to the centre of the nearest group's bounding box. A later cell
# lies within half a step of a row point, so the row points must stay that
# much inside the bound.
set centres {}
for {set index 0} {$index < $group} {incr index} {
  set x_min 1e30
  set y_min 1e30
  set x_max -1e30
  set y_max -1e30
  foreach {kind master_name} $spare_mix {
    set box [[$block findInst spare_${index}_$kind] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  lappend centres [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]]
}
proc farthest_from {centres xs ys} {
  set farthest 0.0
  foreach x $xs y $ys {
    set best 1e30
    foreach centre $centres {
      set best [expr {min($best, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    set farthest [expr {max($farthest, $best)}]
  }
  return $farthest
}

set spare_names [dict create]
foreach inst $spare_cells {
  dict set spare_names [$inst getName] 1
}
set spare_area 0.0
set cell_area 0.0
set cell_x {}
set cell_y {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $spare_names [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set box [$inst getBBox]
    lappend cell_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend cell_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
}

set spare_groups   $group
set spare_reach_um [expr {[farthest_from $centres $cell_x $cell_y] / $dbu}]
set row_reach_um   [expr {[farthest_from $centres $point_x $point_y] / $dbu}]
set spare_area_um2 [expr {$spare_area / $dbu / $dbu}]
set spare_area_pct [expr {100.0 * $spare_area / $cell_area}]
puts [format "spares: %d groups, %d cells, %.0f um2 (%.2f%% of the standard-cell area)" \
  $spare_groups [llength $spare_cells] $spare_area_um2 $spare_area_pct]
puts [format "spares: farthest cell %.1f um, farthest row point %.1f um from a group" $spare_reach_um $row_reach_um]
if {$row_reach_um > $spare_reach - $spare_sample_step / 2.0} {
  error "spares: a row point lies [format %.1f $row_reach_um] um from the nearest group"
}
