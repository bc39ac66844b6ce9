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
# feedforward fix, P(n) on the capture clock with hold delays on its scan
# inputs, the ID and the scan outputs held at 0 in functional mode.
set eco4_gates {
  ff_update      mux2  {A0 update_active A1 low S load_window}

  sum_clock_a    inv   {A capture_root}
  sum_clock_b    inv   {A capture_root}
  sum_clock_c    nand2 {A capture_root B capture_root}
  sum_clock_d    nor2  {A capture_root}

  sum_scan_9a    xor2  {A scan_data_9}
  sum_scan_9b    mux2  {A0 sum_scan_9a}
  sum_scan_19a   xor2  {A scan_data_19}
  sum_scan_19b   mux2  {A0 sum_scan_19a}
  sum_scan_3     xor2  {A scan_data_3}
  sum_scan_4     xor2  {A scan_data_4}
  sum_scan_14    xor2  {A scan_data_14}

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
}

# Signals: the net on a pin of an instance, found by name pattern. A pin
# name ending in > takes the net after the pin's only load, as for the
# capture clock's root net behind its gate's first inverter.
set eco4_sources {
  capture_root    u_feedback.u_slicer.u_capture_gate.u_cell  GCLK>
  scan_data_3     u_feedback.u_slicer.partial_sum[3]$*   SCD
  scan_data_4     u_feedback.u_slicer.partial_sum[4]$*   SCD
  scan_data_9     u_feedback.u_slicer.partial_sum[9]$*   SCD
  scan_data_14    u_feedback.u_slicer.partial_sum[14]$*  SCD
  scan_data_19    u_feedback.u_slicer.partial_sum[19]$*  SCD
  update_active   u_feedforward.update_active$*     Q
  load_window     u_feedforward.load_window$*       Q
  load_pending_0  u_feedback.load_pending[0]$*      Q
  load_pending_1  u_feedback.load_pending[1]$*      Q
  load_pending_2  u_feedback.load_pending[2]$*      Q
  load_pending_3  u_feedback.load_pending[3]$*      Q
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

# Signals that do not pull a gate towards their driver: the capture clock's
# drivers go beside the registers that they clock.
set eco4_unplaced {capture_root}

# The registers of P(n) by clock driver, in groups of nearby bits
set eco4_sum_bits {
  sum_clock_a {19 20 21 22 23 24 25}
  sum_clock_b {0 1 14 15 16 17 18}
  sum_clock_c {3 4 5 6 8 12 13}
  sum_clock_d {2 7 9 10 11}
}

# Pins that leave their net for a gate's output or another signal:
#   pin    INSTANCE PIN NEW     that one pin
#   loads  SIGNAL NEW           every load of the signal's net but scan
#                               inputs and the new gates
set eco4_moves {
  pin    u_register_file.read_data[0]$*  D    id_bit_0
  pin    u_register_file.read_data[1]$*  D    id_bit_1
  pin    u_register_file.read_data[2]$*  D    id_bit_2
  loads  update_active                   -    ff_update
  pin    u_feedback.switch_now[0]$*      D    load_pending_0
  pin    u_feedback.switch_now[1]$*      D    load_pending_1
  pin    u_feedback.switch_now[2]$*      D    load_pending_2
  pin    u_feedback.switch_now[3]$*      D    load_pending_3
  pin    g_pad_scan_out[0].u_pad         c2p  scan_out_0
  pin    g_pad_scan_out[1].u_pad         c2p  scan_out_1
  pin    g_pad_scan_out[2].u_pad         c2p  scan_out_2
  pin    g_pad_scan_out[3].u_pad         c2p  scan_out_3
  pin    u_feedback.u_slicer.partial_sum[3]$*   SCD  sum_scan_3
  pin    u_feedback.u_slicer.partial_sum[4]$*   SCD  sum_scan_4
  pin    u_feedback.u_slicer.partial_sum[9]$*   SCD  sum_scan_9b
  pin    u_feedback.u_slicer.partial_sum[14]$*  SCD  sum_scan_14
  pin    u_feedback.u_slicer.partial_sum[19]$*  SCD  sum_scan_19b
}
foreach {gate bits} $eco4_sum_bits {
  foreach bit $bits {
    lappend eco4_moves pin "u_feedback.u_slicer.partial_sum\[$bit\]\$*" CLK $gate
  }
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
    set follow [string match *> $pin]
    set iterm [eco4_pin $block $pattern [string trimright $pin >]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco4: $pattern/$pin is on no net"
    }
    if {$follow} {
      set loads {}
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getIoType] eq "INPUT"} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        error "eco4: $pattern/$pin has [llength $loads] loads, not one"
      }
      set after [lindex $loads 0]
      set net "NULL"
      foreach iterm [[$after getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL"} {
        error "eco4: the load of $pattern/$pin drives no net"
      }
      set iterm $after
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
