# ============================================================================
# plan.tcl : spare-cell logic of the memory refused fix
# ============================================================================

# ----------------------------------------------------------------------------
# Logic to add
# ----------------------------------------------------------------------------

# Both new terms decode a frame at the register port:
#   busy command  frame_strobe & frame_write & memory_busy & address 1E
#   ID read       frame_strobe & ~frame_write & address 00
# and each is ORed into the data input of the register that it sets:
# irq_status[4] for the busy command and read_data[0] for bit 0 of the ID.
# Only NAND, NOR and multiplexer spares are used, the kinds of which every
# group holds one. A multiplexer input named low stays on its tie net, so
# that mux2 gives x & y (A0 low) and x & ~y (A1 low), and with A1 and S on
# one net it gives the OR of A0 and that net.
# Each gate: name, kind, and the pins with their signal. A signal is a
# register output, the data input of a register (the net that reaches its
# D pin today), another gate, or low.
set eco3_gates {
  addr_high_zero  nor2  {A a5 B a6}
  frame_lsb_zero  mux2  {A0 strobe A1 low S a0}
  frame_common_n  nand2 {A addr_high_zero B frame_lsb_zero}

  addr_12_n       nand2 {A a1 B a2}
  addr_34_n       nand2 {A a3 B a4}
  addr_1234       nor2  {A addr_12_n B addr_34_n}
  write_busy_n    nand2 {A write B busy}
  write_busy      nor2  {A write_busy_n B frame_common_n}
  busy_command    mux2  {A0 low A1 addr_1234 S write_busy}
  irq_refused     mux2  {A0 irq_data A1 busy_command S busy_command}

  addr_12_zero    nor2  {A a1 B a2}
  addr_34_zero    nor2  {A a3 B a4}
  addr_1234_any   nand2 {A addr_12_zero B addr_34_zero}
  read_low_zero   nor2  {A addr_1234_any B write}
  id_read         mux2  {A0 read_low_zero A1 low S frame_common_n}
  id_bit          mux2  {A0 read_data A1 id_read S id_read}
}

# Registers whose outputs the gates read, as instance name patterns
set eco3_sources {
  strobe u_spi_target.frame_strobe$*
  write  u_spi_target.frame_write$*
  busy   u_register_file.memory_busy$*
  a0     u_spi_target.frame_address[0]$*
  a1     u_spi_target.frame_address[1]$*
  a2     u_spi_target.frame_address[2]$*
  a3     u_spi_target.frame_address[3]$*
  a4     u_spi_target.frame_address[4]$*
  a5     u_spi_target.frame_address[5]$*
  a6     u_spi_target.frame_address[6]$*
}

# Registers whose data input gets a gate's output, with the signal name of
# the net that reaches that input today
set eco3_sinks {
  irq_refused u_register_file.irq_status[4]$*  irq_data
  id_bit      u_register_file.read_data[0]$*   read_data
}

set eco3_spare_masters {
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  mux2  sg13g2_mux2_1
  inv   sg13g2_inv_1
  xor2  sg13g2_xor2_1
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc eco3_bare {name} {
  return [string map {\\ {}} $name]
}

proc eco3_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One instance for each pattern, or an error naming what is missing or
# matched twice
proc eco3_find_register {block pattern} {
  set glob [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $glob [eco3_bare [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco3: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# Signal nets by name: source registers' outputs and sinks' data nets
proc eco3_signals {block} {
  global eco3_sources eco3_sinks
  set signals [dict create]
  foreach {signal pattern} $eco3_sources {
    set inst [eco3_find_register $block $pattern]
    dict set signals $signal [list net [[$inst findITerm Q] getNet] inst $inst]
  }
  foreach {gate pattern signal} $eco3_sinks {
    set inst [eco3_find_register $block $pattern]
    dict set signals $signal [list net [[$inst findITerm D] getNet] inst $inst]
  }
  return $signals
}

# Unused spares by kind: every input still on one of its group's tie nets
proc eco3_free_spares {block} {
  global eco3_spare_masters
  set free [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^eco2_spare_(\d+)_([a-z0-9]+)$} [$inst getName] -> group kind]} continue
    if {![dict exists $eco3_spare_masters $kind]} continue
    set unused 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match eco2_spare_*_tie_* [$net getName]]} {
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
# nearest to the mean place of the pins that it joins so far: the source
# and sink registers and the gates already placed on either side.
proc eco3_assign {block} {
  global eco3_gates eco3_sinks
  set signals [eco3_signals $block]
  set free    [eco3_free_spares $block]
  set places  [dict create]
  foreach {signal entry} $signals {
    dict set places $signal [eco3_center [dict get $entry inst]]
  }
  foreach {gate pattern signal} $eco3_sinks {
    dict lappend sink_of $gate [eco3_center [dict get $signals $signal inst]]
  }

  set plan {}
  foreach {gate kind pins} $eco3_gates {
    set points {}
    foreach {pin signal} $pins {
      if {[dict exists $places $signal]} {
        lappend points [dict get $places $signal]
      }
    }
    if {[info exists sink_of] && [dict exists $sink_of $gate]} {
      lappend points {*}[dict get $sink_of $gate]
    }
    foreach {other other_kind other_pins} $eco3_gates {
      foreach {pin signal} $other_pins {
        if {$signal eq $gate && [dict exists $places $other]} {
          lappend points [dict get $places $other]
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
      error "eco3: no free $kind spare left for $gate"
    }
    set best_index -1
    set best_distance 1e18
    set index 0
    foreach candidate [dict get $free $kind] {
      lassign [eco3_center [lindex $candidate 0]] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    lassign [lindex [dict get $free $kind] $best_index] inst group
    dict set free $kind [lreplace [dict get $free $kind] $best_index $best_index]
    dict set places $gate [eco3_center $inst]
    lappend plan [list $gate $kind [$inst getName] $group $best_distance $pins]
  }
  return [list $plan $signals $free]
}
