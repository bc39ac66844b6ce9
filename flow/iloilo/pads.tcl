# ============================================================================
# pads.tcl : 64-pad ring of the chip top
# ============================================================================

# ----------------------------------------------------------------------------
# Pad supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# ----------------------------------------------------------------------------
# Pad order
# ----------------------------------------------------------------------------

# Each side is a list of stretches, each with its end along the row (notch
# edge or row end) and its pads in row order: west to east on the north and
# south rows, south to north on the east and west rows. A port name stands
# for its signal pad, and VDD, VSS, IOVDD, IOVSS for the next free supply pad.
# Core supply pads stay off the corner sites, where their straps would run
# along the ring's far side and touch its other net.
set pad_order(IO_SOUTH) {
  {end {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] IOVSS clk
        scan_out[0] scan_out[1] scan_out[2] scan_out[3]
        fec_soft[0] fec_soft[1] fec_soft[2] fec_soft[3]}}
}
set pad_order(IO_EAST) {
  {notch {fec_soft[4] fec_soft[5] fec_soft[6] fec_soft[7] fec_clk
          fec_decision[0] fec_decision[1] fec_decision[2]
          fec_seg_sync fec_field_sync fec_valid}}
  {end   {VSS VDD VSS IOVDD IOVSS}}
}
set pad_order(IO_NORTH) {
  {notch {rst_n VDD VSS IOVDD IOVSS sts_irq sts_lock spi_miso spi_mosi spi_cs_n spi_sclk}}
  {end   {VDD VSS VDD IOVDD IOVSS}}
}
set pad_order(IO_WEST) {
  {end {smp_data[0] smp_data[1] smp_data[2] smp_data[3] smp_data[4] smp_data[5]
        smp_clk smp_data[6] smp_data[7] smp_data[8] smp_data[9] smp_sync smp_valid
        VSS VDD IOVDD}}
}

# ----------------------------------------------------------------------------
# Pad instances
# ----------------------------------------------------------------------------

set supply_master(VDD)   sg13g2_IOPadVdd
set supply_master(VSS)   sg13g2_IOPadVss
set supply_master(IOVDD) sg13g2_IOPadIOVdd
set supply_master(IOVSS) sg13g2_IOPadIOVss
foreach supply [array names supply_master] {
  set supply_pads($supply) [lmap inst [find_instances $supply_master($supply)] {$inst getName}]
}

# signal pads are found through the port on their pad pin
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
      set signal_pad([$bterm getName]) [$inst getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $edge_margin

set pad_width [expr {double([[[ord::get_db] findMaster sg13g2_IOPadVdd] getWidth]) / $dbu}]
set ring_start [expr {$edge_margin + $pad_depth}]

# Pads are spread evenly over each stretch, so none reaches past the notch
# edge and neighbouring supply pads never abut.
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
  if {$row in {IO_SOUTH IO_NORTH}} {
    set row_end [expr {$die_width - $ring_start}]
    set notch_edge $notch_x
  } else {
    set row_end [expr {$die_height - $ring_start}]
    set notch_edge $notch_y
  }
  set start $ring_start
  foreach stretch $pad_order($row) {
    lassign $stretch end pads
    set end  [expr {$end eq "notch" ? $notch_edge : $row_end}]
    set step [expr {($end - $start) / [llength $pads]}]
    set location [expr {$start + ($step - $pad_width) / 2}]
    foreach pad $pads {
      if {[info exists supply_pads($pad)]} {
        set supply_pads($pad) [lassign $supply_pads($pad) name]
      } else {
        set name $signal_pad($pad)
      }
      place_pad -row $row -location [expr {floor($location)}] $name
      set location [expr {$location + $step}]
    }
    set start $end
  }
}

place_corners sg13g2_Corner

set io_fillers [lreverse [find_masters sg13g2_Filler*]]
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# bond pads, where the views hold one
set bond_masters [find_masters bondpad*]
if {[llength $bond_masters] > 0} {
  set bond_size [expr {double([[[ord::get_db] findMaster [lindex $bond_masters 0]] getWidth]) / $dbu}]
  place_bondpad -bond [lindex $bond_masters 0] \
    -offset [list [expr {($pad_width - $bond_size) / 2}] [expr {-$bond_size}]] u_pad_* g_pad_*
}

# ports sit on the pads' bond pins
place_io_terminals */pad

# The pad pin is drawn on Metal2 to TopMetal2 over the same rectangle.
# Signal ports are moved to its Metal5 layer, the top signal layer, and
# supply ports stay on TopMetal2 with the grid.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $port_layer {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

remove_io_rows
