# ============================================================================
# pdn.tcl : power grid of the chip top on the L-shaped core
# ============================================================================

# The outline figures are read back from the core's bounding box.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0     [expr {double([$core xMin]) / $dbu}]
set core_y0     [expr {double([$core yMin]) / $dbu}]
set core_x1     [expr {double([$core xMax]) / $dbu}]
set core_y1     [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set notch_x     [expr {$core_x0 + 2 * $core_width / 3}]
set notch_y     [expr {$core_y0 + 2 * $core_height / 3}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core ring and straps
# ----------------------------------------------------------------------------

set ring_width    10.0
set ring_spacing   5.0
set ring_offset    6.0
set strap_width    6.0
set strap_spacing  5.0
set strap_pitch   76.8
set ring_band     [expr {2 * $ring_width + $ring_spacing}]
set strap_band    [expr {2 * $strap_width + $strap_spacing}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The ring's two inner edges along the notch are drawn as one strap pair
# each, across the whole core. The regular straps sit half a pitch away
# from them.
set inner_x [expr {$notch_x - $core_x0 + $ring_offset}]
set inner_y [expr {$notch_y - $core_y0 + $ring_offset}]
add_pdn_stripe -grid core -layer TopMetal1 -width $ring_width -spacing $ring_spacing \
  -pitch $core_width -offset $inner_x -number_of_straps 1 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $ring_width -spacing $ring_spacing \
  -pitch $core_height -offset $inner_y -number_of_straps 1 -extend_to_core_ring

foreach {layer inner} [list TopMetal1 $inner_x TopMetal2 $inner_y] {
  set strap_offset($layer) [expr {fmod($inner + ($ring_band + $strap_pitch - $strap_band) / 2, $strap_pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset($layer) -extend_to_core_ring
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM and partition grids
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

set partition_name [expr {[info exists partition] ? $partition : "training"}]
define_pdn_grid -name partition -macro -cells [list $partition_name] -grid_over_boundary \
  -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Keep-outs while the grid is drawn
# ----------------------------------------------------------------------------

# The grid stops at these obstructions, which are removed again afterwards:
# the notch beyond the ring's inner edges, and a gap in the Metal5 stripes
# of each SRAM above every signal pad that faces it, for that pad's net.
set keep_outs {}
set notch_box [list [expr {$notch_x + $ring_offset + $ring_band + $ring_spacing}] \
                    [expr {$notch_y + $ring_offset + $ring_band + $ring_spacing}] \
                    [expr {$core_x1 + $ring_offset + $ring_band + $ring_spacing}] \
                    [expr {$core_y1 + $ring_offset + $ring_band + $ring_spacing}]]
foreach layer {TopMetal1 TopMetal2} {
  lappend keep_outs [list $layer $notch_box]
}

set crossing_width 10.0
set crossing_reach 200.0
set pad_types {PAD_INPUT PAD_OUTPUT PAD_INOUT}
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$sram getMaster] getName]]} {
    continue
  }
  set box [$sram getBBox]
  foreach pad [$block getInsts] {
    if {[[$pad getMaster] getType] ni $pad_types} {
      continue
    }
    set pad_box [$pad getBBox]
    set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0}]
    set faces [expr {$pad_x > [$box xMin] && $pad_x < [$box xMax]}]
    set distance [expr {max([$box yMin] - [$pad_box yMax], [$pad_box yMin] - [$box yMax]) / $dbu}]
    if {$faces && $distance > 0 && $distance < $crossing_reach} {
      # The gap moves off any TopMetal1 strap pair, which the stripes must
      # still reach on both sides.
      set center [expr {$pad_x / $dbu}]
      set pair [expr {$core_x0 + $strap_offset(TopMetal1) + floor(($center - $core_x0 - $strap_offset(TopMetal1)) / $strap_pitch) * $strap_pitch}]
      set reach [expr {($crossing_width + $strap_band) / 2 + $strap_spacing}]
      set middle [expr {$pair + $strap_band / 2}]
      if {abs($center - $middle) < $reach} {
        set center [expr {$center < $middle ? $middle - $reach : $middle + $reach}]
      } elseif {abs($center - $middle - $strap_pitch) < $reach} {
        set center [expr {$middle + $strap_pitch - $reach}]
      }
      set gap [list [expr {$center - $crossing_width / 2}] [expr {double([$box yMin]) / $dbu}] \
                    [expr {$center + $crossing_width / 2}] [expr {double([$box yMax]) / $dbu}]]
      lappend keep_outs [list Metal5 $gap]
    }
  }
}

set obstructions {}
foreach keep_out $keep_outs {
  lassign $keep_out layer box
  lassign $box x0 y0 x1 y1
  lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# pdngen checks each net before the pad straps below exist, when the whole
# core grid still stands apart from the pad ring, so its warning about that
# part is held back. The stage checks every supply net once the straps are in.
suppress_message PSM 9098
pdngen
unsuppress_message PSM 9098

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------------
# Supply pad straps
# ----------------------------------------------------------------------------

# Every core supply pad gets one strap, as wide as the ring, from the nearest
# ring wire of its net straight out to the pad, with one via onto that wire.
# Straps run on TopMetal1 to the north and south pads and on TopMetal2 to the
# east and west pads. The pads facing the notch reach the ring's inner edges
# across it. A strap slides along its pad until it clears the core straps of
# the other net, which end on the ring under it.
#
# A pad's supply buses lie one behind the other, and a strap may only enter
# the pad on a layer where the first bus that it meets is its own: TopMetal2
# for the VDD pad and TopMetal1 for the VSS pad. Where that is not the
# strap's layer, a second via just outside the pad changes the layer.
foreach via [$block getVias] {
  set box [$via getBBox]
  if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"
      && [$box dx] == round($ring_width * $dbu) && [$box dy] == round($ring_width * $dbu)} {
    set ring_via $via
  }
}

proc overlaps {shape x0 y0 x1 y1} {
  expr {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0}
}

proc supply_wires {net layer types} {
  set found {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer
          && [$shape getWireShapeType] in $types} {
        lappend found $shape
      }
    }
  }
  return $found
}

# Positions around a pad are given as depth, measured from the pad's core
# edge towards the die edge (negative towards the core), and as a range
# along the pad row.
proc depth_range {pad_box side shape} {
  switch $side {
    north {list [expr {[$shape yMin] - [$pad_box yMin]}] [expr {[$shape yMax] - [$pad_box yMin]}] [$shape xMin] [$shape xMax]}
    south {list [expr {[$pad_box yMax] - [$shape yMax]}] [expr {[$pad_box yMax] - [$shape yMin]}] [$shape xMin] [$shape xMax]}
    east  {list [expr {[$shape xMin] - [$pad_box xMin]}] [expr {[$shape xMax] - [$pad_box xMin]}] [$shape yMin] [$shape yMax]}
    west  {list [expr {[$pad_box xMax] - [$shape xMax]}] [expr {[$pad_box xMax] - [$shape xMin]}] [$shape yMin] [$shape yMax]}
  }
}

proc depth_box {pad_box side near far low high} {
  switch $side {
    north {list $low [expr {[$pad_box yMin] + $near}] $high [expr {[$pad_box yMin] + $far}]}
    south {list $low [expr {[$pad_box yMax] - $far}] $high [expr {[$pad_box yMax] - $near}]}
    east  {list [expr {[$pad_box xMin] + $near}] $low [expr {[$pad_box xMin] + $far}] $high}
    west  {list [expr {[$pad_box xMax] - $far}] $low [expr {[$pad_box xMax] - $near}] $high}
  }
}

# supply pin shapes of a pad on one layer: net, depth range, row range
proc pad_buses {pad side layer} {
  set pad_box   [$pad getBBox]
  set transform [$pad getTransform]
  set buses {}
  foreach iterm [$pad getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        lappend buses [list [[$iterm getNet] getName] {*}[depth_range $pad_box $side $rect]]
      }
    }
  }
  return [lsort -integer -index 1 $buses]
}

proc pad_side {pad} {
  global core_x0 core_y0 core_x1 core_y1 dbu
  set pad_box [$pad getBBox]
  if {[$pad_box yMin] >= round($core_y1 * $dbu)} {
    return north
  } elseif {[$pad_box yMax] <= round($core_y0 * $dbu)} {
    return south
  } elseif {[$pad_box xMin] >= round($core_x1 * $dbu)} {
    return east
  }
  return west
}

# Each supply pad carries one piece of its net's block pin, which is where
# the die is fed from outside.
proc supply_pin {net layer box} {
  set bterm [[$net getBlock] findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
  $bpin setPlacementStatus FIRM
}

# A strap that overlaps a core strap of its own net lands on the same ring
# wire, and a second via array there puts cuts across those of pdngen's via
# (cut short and cut spacing on TopVia2). The vias already inside the
# crossing are removed, and one array on the template's cut pitch and
# enclosure is cut over their area and the strap's together.
proc crossing_via {net swire template box} {
  lassign $box x0 y0 x1 y1
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] || [$shape getBlockVia] eq "NULL"
          || [[[$shape getBlockVia] getBottomLayer] getName] ne "TopMetal1"
          || ![overlaps $shape $x0 $y0 $x1 $y1]} {
        continue
      }
      set x0 [expr {min($x0, [$shape xMin])}]
      set y0 [expr {min($y0, [$shape yMin])}]
      set x1 [expr {max($x1, [$shape xMax])}]
      set y1 [expr {max($y1, [$shape yMax])}]
      odb::dbSBox_destroy $shape
    }
  }

  set params    [$template getViaParams]
  set cut_x     [$params getXCutSize]
  set cut_y     [$params getYCutSize]
  set space_x   [$params getXCutSpacing]
  set space_y   [$params getYCutSpacing]
  set columns   [$params getNumCutCols]
  set rows      [$params getNumCutRows]
  set enclose_x [expr {([[$template getBBox] dx] - $columns * $cut_x - ($columns - 1) * $space_x) / 2}]
  set enclose_y [expr {([[$template getBBox] dy] - $rows * $cut_y - ($rows - 1) * $space_y) / 2}]
  set columns   [expr {($x1 - $x0 - 2 * $enclose_x + $space_x) / ($cut_x + $space_x)}]
  set rows      [expr {($y1 - $y0 - 2 * $enclose_y + $space_y) / ($cut_y + $space_y)}]

  set block [$net getBlock]
  set name  pad_strap_via_${rows}_${columns}
  set via   [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
  }

  # The centre is snapped to the 5 nm grid, which every cut edge then keeps.
  set grid 5
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / (2 * $grid) * $grid}] \
    [expr {($y0 + $y1) / (2 * $grid) * $grid}] IOWIRE
}

set half_width [expr {round($ring_width * $dbu / 2)}]
set slide_step [expr {round($strap_spacing * $dbu)}]
set via_far    [expr {-round($ring_spacing * $dbu)}]
set via_near   [expr {$via_far - 2 * $half_width}]
foreach {master net_name other_name} {sg13g2_IOPadVdd VDD VSS sg13g2_IOPadVss VSS VDD} {
  set net   [$block findNet $net_name]
  set other [$block findNet $other_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach pad [$block getInsts] {
    if {[[$pad getMaster] getName] ne $master} {
      continue
    }
    set pad_box [$pad getBBox]
    set side [pad_side $pad]
    set strap_layer [expr {$side in {north south} ? "TopMetal1" : "TopMetal2"}]
    set cross_layer [expr {$side in {north south} ? "TopMetal2" : "TopMetal1"}]

    # first bus on the core side of the pad that is the pad's own
    set entry_layer ""
    foreach layer [list $strap_layer $cross_layer] {
      set bus [lindex [pad_buses $pad $side $layer] 0]
      if {$entry_layer eq "" && [lindex $bus 0] eq $net_name} {
        set entry_layer $layer
        lassign $bus - bus_near bus_far bus_low bus_high
      }
    }
    if {$entry_layer eq ""} {
      error "pad [$pad getName] has no $net_name bus on its core side"
    }

    set targets   [supply_wires $net $cross_layer {RING STRIPE}]
    set obstacles(TopMetal1) [supply_wires $other TopMetal1 {RING STRIPE}]
    set obstacles(TopMetal2) [supply_wires $other TopMetal2 {RING STRIPE}]
    set along [expr {$side in {north south} ? ([$pad_box xMin] + [$pad_box xMax]) / 2 : ([$pad_box yMin] + [$pad_box yMax]) / 2}]
    set slide_limit [expr {[[$pad getMaster] getWidth] / 2 - $half_width}]
    set pieces {}
    for {set slide 0} {$slide <= $slide_limit && $pieces eq ""} {set slide [expr {$slide > 0 ? -$slide : $slide_step - $slide}]} {
      set center [expr {$along + $slide}]
      set low    [expr {$center - $half_width}]
      set high   [expr {$center + $half_width}]
      if {$low < $bus_low || $high > $bus_high} {
        continue
      }

      # nearest wire of the net on the crossing layer, inward from the pad
      set target ""
      foreach shape $targets {
        lassign [depth_range $pad_box $side $shape] near far shape_low shape_high
        if {$far < $via_near && $shape_low <= $low && $shape_high >= $high && ($target eq "" || $far > $target_far)} {
          set target $shape
          set target_near $near
          set target_far $far
        }
      }
      if {$target eq ""} {
        continue
      }

      if {$entry_layer eq $strap_layer} {
        set candidate [list $strap_layer [depth_box $pad_box $side $target_near $bus_far $low $high]]
      } else {
        set candidate [list $strap_layer [depth_box $pad_box $side $target_near $via_far $low $high] \
                            $entry_layer [depth_box $pad_box $side $via_near $bus_far $low $high]]
      }
      set clear 1
      foreach {layer box} $candidate {
        foreach shape $obstacles($layer) {
          if {[overlaps $shape {*}$box]} {
            set clear 0
          }
        }
      }
      if {$clear} {
        set pieces $candidate
      }
    }
    if {$pieces eq ""} {
      error "no clear strap from pad [$pad getName] to the $net_name ring"
    }

    foreach {layer box} $pieces {
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] {*}$box IOWIRE
    }
    crossing_via $net $swire $ring_via [depth_box $pad_box $side $target_near $target_far $low $high]
    if {$entry_layer ne $strap_layer} {
      set depth [expr {($via_near + $via_far) / 2}]
      lassign [depth_box $pad_box $side $depth $depth $center $center] via_x via_y
      odb::dbSBox_create $swire $ring_via $via_x $via_y IOWIRE
    }
    supply_pin $net $entry_layer [depth_box $pad_box $side $bus_near $bus_far $low $high]
  }
}

# The I/O supplies run in the pad ring alone. Their pins stand on the
# TopMetal2 port at the outer edge of each of their pads.
foreach {master net_name} {sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS} {
  set net [$block findNet $net_name]
  foreach pad [$block getInsts] {
    if {[[$pad getMaster] getName] ne $master} {
      continue
    }
    set pad_box [$pad getBBox]
    set side [pad_side $pad]
    set bus [lindex [pad_buses $pad $side TopMetal2] end]
    lassign $bus bus_net bus_near bus_far bus_low bus_high
    if {$bus_net ne $net_name} {
      error "pad [$pad getName] has no $net_name port at its outer edge"
    }
    supply_pin $net TopMetal2 [depth_box $pad_box $side $bus_near $bus_far $bus_low $bus_high]
  }
}
