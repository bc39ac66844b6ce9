# ============================================================================
# floorplan.tcl : L-shaped core, pad ring and macros of the chip top
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Macros go on the site grid across, so that their pins meet the tracks.
# The x is rounded up, so that macros set end to end never overlap.
proc place_block {inst x y orient} {
  global dbu site_width
  set x [expr {round(ceil($x / $site_width - 1e-6) * $site_width * $dbu)}]
  set y [expr {round($y * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc find_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare -nocase [$a getName] [$b getName]
}

proc find_masters {pattern} {
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match $pattern [$master getName]]} {
        lappend found [$master getName]
      }
    }
  }
  return [lsort -dictionary $found]
}

proc width_of {inst} {
  expr {double([[$inst getMaster] getWidth]) / $::dbu}
}

proc height_of {inst} {
  expr {double([[$inst getMaster] getHeight]) / $::dbu}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is an L in a square of side core_side, with the north-east square
# of side core_side / 3 left empty for a later block. The side puts the
# synthesized cells, scan flops and SRAMs of both levels at 52% of the L.
# The edge margin holds the bond pads (70 um) and the seal ring (70 um), and
# the pad clearance holds the core ring and the pads' straps.
set core_side        1670.0
set pad_clearance      60.0
set edge_margin       140.0
set site_name         CoreSite

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set pad_depth   [expr {double([[[ord::get_db] findMaster sg13g2_IOPadVdd] getHeight]) / $dbu}]

# Each side is a whole number of thirds on the site grid, so the notch
# corner falls on a site and a row.
set core_width  [expr {round($core_side / (3 * $site_width)) * 3 * $site_width}]
set core_height [expr {round($core_side / (3 * $row_height)) * 3 * $row_height}]
set core_x0     [expr {ceil(($edge_margin + $pad_depth + $pad_clearance) / $site_width) * $site_width}]
set core_y0     [expr {ceil(($edge_margin + $pad_depth + $pad_clearance) / $row_height) * $row_height}]
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set notch_x     [expr {$core_x0 + 2 * $core_width / 3}]
set notch_y     [expr {$core_y0 + 2 * $core_height / 3}]
set die_width   [expr {ceil($core_x1 + $pad_clearance + $pad_depth + $edge_margin)}]
set die_height  [expr {ceil($core_y1 + $pad_clearance + $pad_depth + $edge_margin)}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $core_x0 $core_y0  $core_x1 $core_y0  $core_x1 $notch_y \
                   $notch_x $notch_y  $notch_x $core_y1  $core_x0 $core_y1]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Metal1 to Metal5 share the cells' grid in both directions, so that pins on
# the 0.48 um sites line up with tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------

# The polygon core has no rows there. The blockage also keeps the legaliser
# and later repair steps out.
odb::dbBlockage_create $block \
  [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]

# The router is kept out too: without obstructions it ran a scan link 530 um
# across the notch and a window net along its corner (run 009). The grid's
# ring and the supply pads' straps there are on the top metals.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
}

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pads.tcl]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macros stand twice their halo off the core edges, so that a row strip
# stays along the edges once the rows are cut around them.
set macro_halo         7.5
set edge_clearance    [expr {2 * $macro_halo}]
set training_setback  60.0

# training partition, north-west
set partition_name [expr {[info exists partition] ? $partition : "training"}]
set training_height 0.0
foreach inst [find_instances $partition_name] {
  set training_height [height_of $inst]
  place_block $inst [expr {$core_x0 + $training_setback}] \
    [expr {$core_y1 - $training_setback - $training_height}] R0
}

# delay line under the notch, pins facing south
foreach inst [find_instances RM_IHPSG13_1P_512x16*] {
  set x [expr {$notch_x + ($core_x1 - $notch_x - [width_of $inst]) / 2}]
  place_block $inst $x [expr {$notch_y - $edge_clearance - [height_of $inst]}] R0
}

# Preload images side by side along the south edge, pins facing north. They
# stand twice their halo apart, because two SRAMs closer than 3.2 um break
# the well rules between their buried layers (NBL.c, NBL.d, NW.b1). Where
# the core is too narrow for both, image B stands on the west edge below the
# partition with its pins facing east.
set images [find_instances RM_IHPSG13_1P_64x64*]
if {[llength $images] > 0} {
  set image_length [width_of [lindex $images 0]]
  set image_depth  [height_of [lindex $images 0]]
  if {2 * $image_length + 3 * $edge_clearance <= $core_width} {
    set x [expr {$core_x0 + ($core_width - 2 * $image_length - $edge_clearance) / 2}]
    foreach inst $images {
      place_block $inst $x [expr {$core_y0 + $edge_clearance}] MX
      set x [expr {double([[$inst getBBox] xMax]) / $dbu + $edge_clearance}]
    }
  } else {
    set x [expr {$core_x0 + ($core_width - $image_length) / 2}]
    place_block [lindex $images 0] $x [expr {$core_y0 + $edge_clearance}] MX
    set y [expr {$core_y1 - $training_setback - $training_height - $edge_clearance - $image_length}]
    if {$y < $core_y0 + 2 * $edge_clearance + $image_depth} {
      error "the core is too small for the preload images"
    }
    place_block [lindex $images 1] [expr {$core_x0 + $edge_clearance}] $y R90
  }
}

# Row pieces too narrow to carry a strap of their own are dropped, since
# the grid cannot reach their rails.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20.0
