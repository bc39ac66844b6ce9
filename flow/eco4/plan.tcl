# ============================================================================
# plan.tcl : spare-cell logic of ECO 4
# ============================================================================

# ----------------------------------------------------------------------------
# Logic to add
# ----------------------------------------------------------------------------

# Each gate: name, kind, and its input pins with their signals. A signal is
# a source below, another gate, or low (the pin stays on its tie net). With
# one input low, mux2 gives x & ~s (A1 low) or s & x (A0 low), and with A1
# and S on one net it gives the OR of A0 and that net. With every other
# input low, xor2 and mux2 (on A0) are buffers and nor2 is an inverter, as
# is nand2 with both inputs on one net. The groups below are the
# feedforward fix, the window load kept to the next strobe, the ID, the scan outputs held at 0 in functional mode,
# and the hold of P(n): a mux on each register's data input, which loads
# with the capture enable. The muxes take spares from the most significant
# bit down, since the upper bits of the sum come last, and the enable
# reaches them through a tree of buffers, two from the capture gate's enable
# and five beside the muxes of one area each, which keeps every net within
# the fanout, load and slew limits. The strobe has a buffer of its own for
# the window load's muxes.
set eco4_gates {
  ff_update      mux2  {A0 update_active A1 low S load_window}

  window_hold_0  mux2  {A0 load_pending_0 A1 window_next_0 S window_strobe}
  window_hold_1  mux2  {A0 load_pending_1 A1 window_next_1 S window_strobe}
  window_hold_2  mux2  {A0 load_pending_2 A1 window_next_2 S window_strobe}
  window_hold_3  mux2  {A0 load_pending_3 A1 window_next_3 S window_strobe}
  window_strobe  xor2  {A pair_strobe}

  addr_12_zero   nor2  {A a1 B a2}
  addr_34_zero   nor2  {A a3 B a4}
  addr_56_zero   nor2  {A a5 B a6}
  addr_14_any    nand2 {A addr_12_zero B addr_34_zero}
  addr_04_zero   nor2  {A a0 B addr_14_any}
  id_read        mux2  {A0 low A1 addr_04_zero S addr_56_zero}
  id_bit_0       mux2  {A0 read_value_0 A1 low S id_read}
  id_bit_1       mux2  {A0 read_value_1 A1 low S id_read}
  id_bit_2       mux2  {A0 read_value_2 A1 id_read S id_read}

  scan_out_n_0   nand2 {A chain_end_0 B scan_en}
  scan_out_0     inv   {A scan_out_n_0}
  scan_out_n_1   nand2 {A chain_end_1 B scan_en}
  scan_out_1     inv   {A scan_out_n_1}
  scan_out_n_2   nand2 {A chain_end_2 B scan_en}
  scan_out_2     inv   {A scan_out_n_2}
  scan_out_n_3   nand2 {A chain_end_3 B scan_en}
  scan_out_3     inv   {A scan_out_n_3}

  sum_hold_25      mux2  {A0 sum_q_25 A1 sum_next_25 S enable_centre}
  sum_hold_24      mux2  {A0 sum_q_24 A1 sum_next_24 S enable_centre}
  sum_hold_23      mux2  {A0 sum_q_23 A1 sum_next_23 S enable_centre}
  sum_hold_22      mux2  {A0 sum_q_22 A1 sum_next_22 S enable_centre}
  sum_hold_21      mux2  {A0 sum_q_21 A1 sum_next_21 S enable_east}
  sum_hold_20      mux2  {A0 sum_q_20 A1 sum_next_20 S enable_west}
  sum_hold_19      mux2  {A0 sum_q_19 A1 sum_next_19 S enable_east}
  sum_hold_18      mux2  {A0 sum_q_18 A1 sum_next_18 S enable_east}
  sum_hold_17      mux2  {A0 sum_q_17 A1 sum_next_17 S enable_east}
  sum_hold_16      mux2  {A0 sum_q_16 A1 sum_next_16 S enable_west}
  sum_hold_15      mux2  {A0 sum_q_15 A1 sum_next_15 S enable_south}
  sum_hold_14      mux2  {A0 sum_q_14 A1 sum_next_14 S enable_far_east}
  sum_hold_13      mux2  {A0 sum_q_13 A1 sum_next_13 S enable_east}
  sum_hold_12      mux2  {A0 sum_q_12 A1 sum_next_12 S enable_far_east}
  sum_hold_11      mux2  {A0 sum_q_11 A1 sum_next_11 S enable_south}
  sum_hold_10      mux2  {A0 sum_q_10 A1 sum_next_10 S enable_south}
  sum_hold_9       mux2  {A0 sum_q_9 A1 sum_next_9 S enable_far_east}
  sum_hold_8       mux2  {A0 sum_q_8 A1 sum_next_8 S enable_south}
  sum_hold_7       mux2  {A0 sum_q_7 A1 sum_next_7 S enable_centre}
  sum_hold_6       mux2  {A0 sum_q_6 A1 sum_next_6 S enable_west}
  sum_hold_5       mux2  {A0 sum_q_5 A1 sum_next_5 S enable_far_east}
  sum_hold_4       mux2  {A0 sum_q_4 A1 sum_next_4 S enable_south}
  sum_hold_3       mux2  {A0 sum_q_3 A1 sum_next_3 S enable_west}
  sum_hold_2       mux2  {A0 sum_q_2 A1 sum_next_2 S enable_far_east}
  sum_hold_1       mux2  {A0 sum_q_1 A1 sum_next_1 S enable_west}
  sum_hold_0       mux2  {A0 sum_q_0 A1 sum_next_0 S enable_far_east}
  enable_west      xor2  {A enable_left}
  enable_centre    xor2  {A enable_left}
  enable_south     xor2  {A enable_left}
  enable_east      xor2  {A enable_right}
  enable_far_east  xor2  {A enable_right}
  enable_left      xor2  {A capture_enable}
  enable_right     xor2  {A capture_enable}
}

# Signals: the net on a pin of an instance, found by name pattern
set eco4_sources {
  capture_enable  u_feedback.u_slicer.u_capture_gate.u_cell  GATE
  sum_q_0         u_feedback.u_slicer.partial_sum[0]$*  Q
  sum_next_0      u_feedback.u_slicer.partial_sum[0]$*  D
  sum_q_1         u_feedback.u_slicer.partial_sum[1]$*  Q
  sum_next_1      u_feedback.u_slicer.partial_sum[1]$*  D
  sum_q_2         u_feedback.u_slicer.partial_sum[2]$*  Q
  sum_next_2      u_feedback.u_slicer.partial_sum[2]$*  D
  sum_q_3         u_feedback.u_slicer.partial_sum[3]$*  Q
  sum_next_3      u_feedback.u_slicer.partial_sum[3]$*  D
  sum_q_4         u_feedback.u_slicer.partial_sum[4]$*  Q
  sum_next_4      u_feedback.u_slicer.partial_sum[4]$*  D
  sum_q_5         u_feedback.u_slicer.partial_sum[5]$*  Q
  sum_next_5      u_feedback.u_slicer.partial_sum[5]$*  D
  sum_q_6         u_feedback.u_slicer.partial_sum[6]$*  Q
  sum_next_6      u_feedback.u_slicer.partial_sum[6]$*  D
  sum_q_7         u_feedback.u_slicer.partial_sum[7]$*  Q
  sum_next_7      u_feedback.u_slicer.partial_sum[7]$*  D
  sum_q_8         u_feedback.u_slicer.partial_sum[8]$*  Q
  sum_next_8      u_feedback.u_slicer.partial_sum[8]$*  D
  sum_q_9         u_feedback.u_slicer.partial_sum[9]$*  Q
  sum_next_9      u_feedback.u_slicer.partial_sum[9]$*  D
  sum_q_10        u_feedback.u_slicer.partial_sum[10]$*  Q
  sum_next_10     u_feedback.u_slicer.partial_sum[10]$*  D
  sum_q_11        u_feedback.u_slicer.partial_sum[11]$*  Q
  sum_next_11     u_feedback.u_slicer.partial_sum[11]$*  D
  sum_q_12        u_feedback.u_slicer.partial_sum[12]$*  Q
  sum_next_12     u_feedback.u_slicer.partial_sum[12]$*  D
  sum_q_13        u_feedback.u_slicer.partial_sum[13]$*  Q
  sum_next_13     u_feedback.u_slicer.partial_sum[13]$*  D
  sum_q_14        u_feedback.u_slicer.partial_sum[14]$*  Q
  sum_next_14     u_feedback.u_slicer.partial_sum[14]$*  D
  sum_q_15        u_feedback.u_slicer.partial_sum[15]$*  Q
  sum_next_15     u_feedback.u_slicer.partial_sum[15]$*  D
  sum_q_16        u_feedback.u_slicer.partial_sum[16]$*  Q
  sum_next_16     u_feedback.u_slicer.partial_sum[16]$*  D
  sum_q_17        u_feedback.u_slicer.partial_sum[17]$*  Q
  sum_next_17     u_feedback.u_slicer.partial_sum[17]$*  D
  sum_q_18        u_feedback.u_slicer.partial_sum[18]$*  Q
  sum_next_18     u_feedback.u_slicer.partial_sum[18]$*  D
  sum_q_19        u_feedback.u_slicer.partial_sum[19]$*  Q
  sum_next_19     u_feedback.u_slicer.partial_sum[19]$*  D
  sum_q_20        u_feedback.u_slicer.partial_sum[20]$*  Q
  sum_next_20     u_feedback.u_slicer.partial_sum[20]$*  D
  sum_q_21        u_feedback.u_slicer.partial_sum[21]$*  Q
  sum_next_21     u_feedback.u_slicer.partial_sum[21]$*  D
  sum_q_22        u_feedback.u_slicer.partial_sum[22]$*  Q
  sum_next_22     u_feedback.u_slicer.partial_sum[22]$*  D
  sum_q_23        u_feedback.u_slicer.partial_sum[23]$*  Q
  sum_next_23     u_feedback.u_slicer.partial_sum[23]$*  D
  sum_q_24        u_feedback.u_slicer.partial_sum[24]$*  Q
  sum_next_24     u_feedback.u_slicer.partial_sum[24]$*  D
  sum_q_25        u_feedback.u_slicer.partial_sum[25]$*  Q
  sum_next_25     u_feedback.u_slicer.partial_sum[25]$*  D
  update_active   u_feedforward.update_active$*     Q
  load_window     u_feedforward.load_window$*       Q
  load_pending_0  u_feedback.load_pending[0]$*      Q
  load_pending_1  u_feedback.load_pending[1]$*      Q
  load_pending_2  u_feedback.load_pending[2]$*      Q
  load_pending_3  u_feedback.load_pending[3]$*      Q
  window_next_0   u_feedback.load_pending[0]$*      D
  window_next_1   u_feedback.load_pending[1]$*      D
  window_next_2   u_feedback.load_pending[2]$*      D
  window_next_3   u_feedback.load_pending[3]$*      D
  pair_strobe     u_sample_port.pair_strobe$*       Q
  a0              u_spi_target.frame_address[0]$*   Q
  a1              u_spi_target.frame_address[1]$*   Q
  a2              u_spi_target.frame_address[2]$*   Q
  a3              u_spi_target.frame_address[3]$*   Q
  a4              u_spi_target.frame_address[4]$*   Q
  a5              u_spi_target.frame_address[5]$*   Q
  a6              u_spi_target.frame_address[6]$*   Q
  read_value_0    u_register_file.read_data[0]$*    D
  read_value_1    u_register_file.read_data[1]$*    D
  read_value_2    u_register_file.read_data[2]$*    D
  chain_end_0     g_pad_scan_out[0].u_pad           c2p
  chain_end_1     g_pad_scan_out[1].u_pad           c2p
  chain_end_2     g_pad_scan_out[2].u_pad           c2p
  chain_end_3     g_pad_scan_out[3].u_pad           c2p
  scan_en         u_pad_scan_en                     p2c
}

# Signals that do not pull a gate towards their driver: the enable's
# buffers go beside the muxes that they drive.
set eco4_unplaced {capture_enable}

# Pins that leave their net for a gate's output or another signal:
#   pin    INSTANCE PIN NEW     that one pin
#   loads  SIGNAL NEW           every load of the signal's net but scan
#                               inputs and the new gates
set eco4_moves {
  pin    u_register_file.read_data[0]$*  D    id_bit_0
  pin    u_register_file.read_data[1]$*  D    id_bit_1
  pin    u_register_file.read_data[2]$*  D    id_bit_2
  loads  update_active                   -    ff_update
  pin    u_feedback.load_pending[0]$*    D    window_hold_0
  pin    u_feedback.load_pending[1]$*    D    window_hold_1
  pin    u_feedback.load_pending[2]$*    D    window_hold_2
  pin    u_feedback.load_pending[3]$*    D    window_hold_3
  pin    g_pad_scan_out[0].u_pad         c2p  scan_out_0
  pin    g_pad_scan_out[1].u_pad         c2p  scan_out_1
  pin    g_pad_scan_out[2].u_pad         c2p  scan_out_2
  pin    g_pad_scan_out[3].u_pad         c2p  scan_out_3
}
for {set bit 0} {$bit < 26} {incr bit} {
  lappend eco4_moves pin "u_feedback.u_slicer.partial_sum\[$bit\]\$*" D sum_hold_$bit
}

set eco4_spare_masters {
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  mux2  sg13g2_mux2_1
  inv   sg13g2_inv_1
  xor2  sg13g2_xor2_1
  flop  sg13g2_sdfrbpq_1
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc eco4_bare {name} {
  return [string map {\\ {}} $name]
}

proc eco4_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One instance for each pattern, or an error naming what is missing or
# matched twice
proc eco4_find {block pattern} {
  set glob [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $glob [eco4_bare [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco4: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc eco4_pin {block pattern pin} {
  set inst [eco4_find $block $pattern]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco4: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Signal nets by name, each with the instance that places it
proc eco4_signals {block} {
  global eco4_sources
  set signals [dict create]
  foreach {signal pattern pin} $eco4_sources {
    set iterm [eco4_pin $block $pattern $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco4: $pattern/$pin is on no net"
    }
    dict set signals $signal [list net $net inst [$iterm getInst]]
  }
  return $signals
}

# Pins that the moves take, each as {iterm new_signal}
proc eco4_move_pins {block signals} {
  global eco4_moves eco4_gates
  set gate_names [dict create]
  foreach {gate kind pins} $eco4_gates {
    dict set gate_names $gate 1
  }
  set moved {}
  foreach {kind target pin new} $eco4_moves {
    if {$kind eq "pin"} {
      lappend moved [list [eco4_pin $block $target $pin] $new]
      continue
    }
    foreach iterm [[dict get $signals $target net] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in {SCD SCE}} continue
      lappend moved [list $iterm $new]
    }
  }
  return $moved
}

# Unused spares by kind: every input still on one of its group's tie nets
proc eco4_free_spares {block} {
  global eco4_spare_masters
  set free [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)$} [$inst getName] -> group kind]} continue
    if {![dict exists $eco4_spare_masters $kind]} continue
    set unused 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
        set unused 0
      }
    }
    if {$unused} {
      dict lappend free $kind [list $inst $group]
    }
  }
  return $free
}

# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------

# Gates take spares in the listed order, each the free spare of its kind
# nearest to the mean place of what it joins: the instances of its input
# signals, the pins that move to it and the gates already placed on either
# side.
proc eco4_assign {block} {
  global eco4_gates eco4_unplaced
  set signals [eco4_signals $block]
  set free    [eco4_free_spares $block]
  set places  [dict create]
  foreach {signal entry} $signals {
    if {$signal in $eco4_unplaced} continue
    dict set places $signal [list [eco4_center [dict get $entry inst]]]
  }
  foreach entry [eco4_move_pins $block $signals] {
    lassign $entry iterm new
    dict lappend sink_of $new [eco4_center [$iterm getInst]]
  }

  set plan {}
  foreach {gate kind pins} $eco4_gates {
    set points {}
    foreach {pin signal} $pins {
      if {[dict exists $places $signal]} {
        lappend points {*}[dict get $places $signal]
      }
    }
    if {[info exists sink_of] && [dict exists $sink_of $gate]} {
      lappend points {*}[dict get $sink_of $gate]
    }
    foreach {other other_kind other_pins} $eco4_gates {
      foreach {pin signal} $other_pins {
        if {$signal eq $gate && [dict exists $places $other]} {
          lappend points {*}[dict get $places $other]
        }
      }
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]

    if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
      error "eco4: no free $kind spare left for $gate"
    }
    set best_index -1
    set best_distance 1e18
    set index 0
    foreach candidate [dict get $free $kind] {
      lassign [eco4_center [lindex $candidate 0]] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    lassign [lindex [dict get $free $kind] $best_index] inst group
    dict set free $kind [lreplace [dict get $free $kind] $best_index $best_index]
    dict set places $gate [list [eco4_center $inst]]
    lappend plan [list $gate $kind [$inst getName] $group $best_distance $pins]
  }
  return [list $plan $signals $free]
}
