# ============================================================================
# floorplan.tcl : outline, SRAMs and pins of the training partition
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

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

proc place_block {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The partition is as wide as the two capture SRAMs side by side and as tall
# as the estimate SRAM, the logic band and the capture SRAMs. The band holds
# the logic with its scan flops at about 54% of the free rows.
set sram_gap       20.0
set band_height   225.0
set edge_space      4.0
set site_name     CoreSite

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
foreach size {512x64 512x32} {
  set master [[ord::get_db] findMaster RM_IHPSG13_1P_${size}_c2_bm_bist]
  set sram_width($size) [expr {double([$master getWidth]) / $dbu}]
  set sram_height       [expr {double([$master getHeight]) / $dbu}]
}

set core_width  [expr {ceil((2 * $sram_width(512x32) + $sram_gap) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $sram_height + $band_height) / $row_height) * $row_height}]
set core_x0     [expr {ceil($edge_space / $site_width) * $site_width}]
set core_y0     [expr {ceil($edge_space / $row_height) * $row_height}]
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_width   [expr {$core_x1 + $core_x0}]
set die_height  [expr {$core_y1 + $core_y0}]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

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
# SRAMs
# ----------------------------------------------------------------------------

# channel estimate along the north edge, pins down
foreach inst [find_instances RM_IHPSG13_1P_512x64*] {
  set x [expr {$core_x0 + round(($core_width - $sram_width(512x64)) / 2 / $site_width) * $site_width}]
  place_block $inst $x [expr {$core_y1 - $sram_height}] R0
}

# capture A and B along the south edge, flipped so that their pins face up
set x $core_x0
foreach inst [find_instances RM_IHPSG13_1P_512x32*] {
  place_block $inst $x $core_y0 MX
  set x [expr {$core_x1 - $sram_width(512x32)}]
}

# Row pieces too narrow to carry a strap of their own, such as the gap
# between the capture SRAMs, are dropped.
set macro_halo 6.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins sit on the side edges within the logic band: the sample stream on the
# west towards the sample port, and the report, memory and register ports on
# the east towards the centre and the register strip.
set band_y0 [expr {$core_y0 + $sram_height + $macro_halo}]
set band_y1 [expr {$core_y1 - $sram_height - $macro_halo}]

set sample_pins {}
set other_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match pair_* $name] || $name in {locked field_strobe}} {
    lappend sample_pins $name
  } elseif {[$bterm getSigType] ni {POWER GROUND}} {
    lappend other_pins $name
  }
}

set_io_pin_constraint -pin_names $sample_pins -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names $other_pins  -region right:$band_y0-$band_y1
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
