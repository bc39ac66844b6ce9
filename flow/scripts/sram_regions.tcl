# ============================================================================
# sram_regions.tcl : SRAM port registers fenced beside their macros
# ============================================================================

# Every SRAM has its address, data and control registered on the way in and
# its read data registered on the way out. Those registers are found from
# the macro's pins, through buffers and inverters only, and each macro's set
# is fenced in a strip along its pin edge. Without the fence the placer
# drew image B's registers 1,300 um towards their far ends.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The strip is filled to region_fill, and is never shallower than
# region_min_rows rows, so the legaliser has room.
set register_pattern {sg13g2_*dfrbp*}
set through_pattern  {sg13g2_buf_* sg13g2_inv_*}
set region_fill      0.5
set region_min_rows  4

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

proc master_matches {inst patterns} {
  set name [[$inst getMaster] getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Registers that drive a net, through buffers and inverters.
proc drivers_of {net} {
  global register_pattern through_pattern
  set found {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $found
  }
  set inst [$driver getInst]
  if {[master_matches $inst $register_pattern]} {
    lappend found $inst
  } elseif {[master_matches $inst $through_pattern]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend found {*}[drivers_of [$iterm getNet]]
      }
    }
  }
  return $found
}

# Registers whose data input a net reaches, through buffers and inverters.
proc loads_of {net} {
  global register_pattern through_pattern
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[master_matches $inst $register_pattern]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {[master_matches $inst $through_pattern]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_of [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc port_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] eq "A_CLK"} continue
    if {[$iterm isInputSignal]} {
      lappend found {*}[drivers_of $net]
    } elseif {[$iterm isOutputSignal]} {
      lappend found {*}[loads_of $net]
    }
  }
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Pin edge
# ----------------------------------------------------------------------------

# The edge of the macro that its signal pins lie on: south or north.
proc pin_edge {macro} {
  set box [$macro getBBox]
  set ys {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  expr {$mean - [$box yMin] < [$box yMax] - $mean ? "south" : "north"}
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set core [$block getCoreArea]
set sram_count 0

foreach macro [$block getInsts] {
  set master [$macro getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
  set registers [port_registers $macro]
  if {[llength $registers] == 0} {
    error "sram_regions: no port registers found for [$macro getName]"
  }

  # depth from the registers' area over the macro's width
  set area 0.0
  foreach inst $registers {
    set cell [$inst getMaster]
    set area [expr {$area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
  }
  set box   [$macro getBBox]
  set width [expr {double([$box dx]) / $dbu}]
  set rows  [expr {max($region_min_rows, int(ceil($area / $region_fill / $width / $row_height)))}]
  set depth [expr {$rows * $row_height}]

  # strip beyond the macro's halo, whose rows were cut
  set edge [pin_edge $macro]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {$edge eq "south"} {
    set y1 [expr {[$box yMin] - round($macro_halo * $dbu)}]
    set y0 [expr {$y1 - round($depth * $dbu)}]
  } else {
    set y0 [expr {[$box yMax] + round($macro_halo * $dbu)}]
    set y1 [expr {$y0 + round($depth * $dbu)}]
  }
  set x0 [expr {max($x0, [$core xMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set y1 [expr {min($y1, [$core yMax])}]

  set name "[$macro getName]_ports"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $registers {
    $group addInst $inst
  }
  incr sram_count
  puts [format "sram_regions: %s %d registers %.0f um2 on the %s edge, region %.1f x %.1f um" \
    [$macro getName] [llength $registers] $area $edge \
    [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
}

if {$sram_count == 0} {
  error "sram_regions: no SRAM found"
}
