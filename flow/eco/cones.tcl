# ============================================================================
# cones.tcl : patched netlist, register cones and dead gates
# ============================================================================

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# An escaped name of the netlist keeps its brackets in the database only
# behind a backslash, where a plain name's brackets mark a bus bit.
proc eco_db_name {token} {
  set token [string trim $token]
  if {[string index $token 0] eq "\\"} {
    return [string map {[ \\[ ] \\]} [string range $token 1 end]]
  }
  return $token
}

proc eco_is_register {master} {
  return [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} $master]
}

proc eco_master_type {master} {
  if {![info exists ::eco_types($master)]} {
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
      set ::eco_types($master) BLOCK
    } else {
      set ::eco_types($master) [$db_master getType]
    }
  }
  return $::eco_types($master)
}

proc eco_is_gate {master} {
  return [expr {[string match CORE* [eco_master_type $master]] && ![eco_is_register $master]}]
}

proc eco_pin_direction {master pin} {
  set key $master/$pin
  if {![info exists ::eco_directions($key)]} {
    set db_master [[ord::get_db] findMaster $master]
    set direction INPUT
    if {$db_master ne "NULL"} {
      set mterm [$db_master findMTerm $pin]
      if {$mterm ne "NULL"} {
        set direction [$mterm getIoType]
      }
    }
    set ::eco_directions($key) $direction
  }
  return $::eco_directions($key)
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Pin directions come from the masters in the database, the partition's
# abstract among them.
proc eco_read_netlist {path} {
  array unset ::eco_master
  array unset ::eco_pins
  array unset ::eco_driver
  set ::eco_instances {}
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  set inst ""
  foreach line $lines {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction - high low name]} {
      if {$direction ne "input"} continue
      if {$high eq ""} {
        set ::eco_driver($name) [list PORT $name]
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          set ::eco_driver($name\[$bit\]) [list PORT $name\[$bit\]]
        }
      }
    } elseif {$inst eq "" && [regexp {^\s*(\w+)\s+(\\\S+|\S+)\s*\($} $line -> master name]} {
      set inst [eco_db_name $name]
      set ::eco_master($inst) $master
      set ::eco_pins($inst) {}
      lappend ::eco_instances $inst
    } elseif {$inst ne "" && [regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin connection]} {
      set connection [string trim $connection]
      if {[string index $connection 0] eq "\{"} {
        set bits [split [string trim $connection "\{\} "] ,]
        set width [llength $bits]
        for {set k 0} {$k < $width} {incr k} {
          dict set ::eco_pins($inst) "$pin\[[expr {$width - 1 - $k}]\]" [eco_db_name [lindex $bits $k]]
        }
      } elseif {$connection ne ""} {
        dict set ::eco_pins($inst) $pin [eco_db_name $connection]
      }
    } elseif {$inst ne "" && [regexp {^\s*\);} $line]} {
      set master $::eco_master($inst)
      dict for {pin net} $::eco_pins($inst) {
        regsub {\[\d+\]$} $pin {} base
        set direction [eco_pin_direction $master $pin]
        if {$direction eq "INPUT" && $pin ne $base} {
          set direction [eco_pin_direction $master $base]
        }
        if {$direction eq "OUTPUT"} {
          set ::eco_driver($net) [list $inst $pin]
        }
      }
      set inst ""
    }
  }
}

# ----------------------------------------------------------------------------
# Registers to change
# ----------------------------------------------------------------------------

# Names in the report are the netlist's, without the leading backslash. A
# register changes on its data, a clock gate on its enable.
proc eco_read_registers {path} {
  set ::eco_changed {}
  array unset ::eco_endpoint_pin
  set ::eco_new {}
  set ::eco_gone {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] < 2} continue
    set kind [lindex $line 0]
    set name [string map {[ \\[ ] \\]} [lindex $line 1]]
    switch -- $kind {
      changed {
        switch -- [lindex $line 2] {
          data    { set ::eco_endpoint_pin($name) D }
          GATE    { set ::eco_endpoint_pin($name) GATE }
          default { error "eco: $name differs on [lindex $line 2], and only data and enable cones are patched" }
        }
        lappend ::eco_changed $name
      }
      new  { lappend ::eco_new $name }
      gone { lappend ::eco_gone $name }
    }
  }
  close $file
}

# The pin whose cone is copied: D for a register, GATE for a clock gate
proc eco_endpoint {name} {
  if {[info exists ::eco_endpoint_pin($name)]} {
    return $::eco_endpoint_pin($name)
  }
  return D
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

# A cone runs back from a register's D pin through gates, and stops at
# register outputs, ports, pads, macros and the partition's pins. Tie cells
# are gates without inputs, so each cone gets its own.
proc eco_trace_cones {registers} {
  set ::eco_cone_cells {}
  set ::eco_cut_nets {}
  set seen [dict create]
  set frontier {}
  foreach register $registers {
    lappend frontier [dict get $::eco_pins($register) [eco_endpoint $register]]
  }
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {![info exists ::eco_driver($net)]} {
      error "eco: net $net of the patched netlist has no driver"
    }
    lassign $::eco_driver($net) inst pin
    if {$inst ne "PORT" && [eco_is_gate $::eco_master($inst)]} {
      lappend ::eco_cone_cells $inst
      dict for {input input_net} $::eco_pins($inst) {
        if {[eco_pin_direction $::eco_master($inst) $input] eq "INPUT"} {
          lappend frontier $input_net
        }
      }
    } else {
      dict set ::eco_cut_nets $net [list $inst $pin]
    }
  }
  set ::eco_cone_cells [lsort -unique $::eco_cone_cells]
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# Cells that the sweep never takes: flops, macros, pads, the partition,
# the clock tree and anything marked dont_touch.
proc eco_sweepable {inst} {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} { return 0 }
  if {[eco_is_register [$master getName]]} { return 0 }
  if {[$inst isDoNotTouch]} { return 0 }
  if {[string match sg13g2_fill* [$master getName]]} { return 0 }
  if {[$master getName] eq "sg13g2_antennanp"} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc eco_is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"}]
}

# Gates whose outputs reach no load once the iterms in released are let
# go, repeated until none is left. An antenna diode is no load: it goes
# with the net that it guarded. Returns the gates and the diodes.
proc eco_dead_cells {released} {
  set gone [dict create]
  foreach iterm $released {
    dict set gone $iterm 1
  }
  set dead {}
  set diodes {}
  set candidates {}
  foreach iterm $released {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend candidates $net
    }
  }
  while {[llength $candidates]} {
    set net [lindex $candidates end]
    set candidates [lrange $candidates 0 end-1]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set live 0
    set guards {}
    foreach iterm [$net getITerms] {
      if {[dict exists $gone $iterm]} continue
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[eco_is_diode $iterm]} {
        lappend guards $iterm
      } elseif {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
        set live 1
        break
      }
    }
    if {$live || $driver eq ""} continue
    set inst [$driver getInst]
    if {![eco_sweepable $inst]} continue

    # A gate with two outputs lives while either one is read.
    set other_live 0
    foreach output [$inst getITerms] {
      if {$output eq $driver || ![$output isOutputSignal]} continue
      set other [$output getNet]
      if {$other eq "NULL"} continue
      foreach load [$other getITerms] {
        if {[$load isInputSignal] && ![dict exists $gone $load] && ![eco_is_diode $load]} {
          set other_live 1
        }
      }
    }
    if {$other_live} continue

    lappend dead $inst
    foreach guard $guards {
      dict set gone $guard 1
      lappend diodes [$guard getInst]
    }
    foreach iterm [$inst getITerms] {
      dict set gone $iterm 1
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend candidates [$iterm getNet]
      }
    }
  }
  return [list [lsort -unique $dead] [lsort -unique $diodes]]
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# The database net of a cut point, or NULL where the point is a new
# register or an output that the database leaves open.
proc eco_cut_db_net {net} {
  set block [ord::get_db_block]
  lassign [dict get $::eco_cut_nets $net] inst pin
  if {$inst eq "PORT"} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      error "eco: port $pin is not in the database"
    }
    return [$bterm getNet]
  }
  set db_inst [$block findInst $inst]
  if {$db_inst eq "NULL"} {
    if {$inst in $::eco_new} { return NULL }
    error "eco: cut point $inst/$pin is not in the database"
  }
  set iterm [$db_inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: cut point $inst/$pin has no such pin in the database"
  }
  return [$iterm getNet]
}

# Everything the edit will do, worked out on the unchanged database.
proc eco_plan {netlist registers} {
  set block [ord::get_db_block]
  eco_read_registers $registers
  eco_read_netlist $netlist
  foreach name [concat $::eco_changed $::eco_gone] {
    if {[$block findInst $name] eq "NULL"} {
      error "eco: register $name is not in the database"
    }
  }
  eco_trace_cones [concat $::eco_changed $::eco_new]

  set ::eco_released {}
  foreach name $::eco_changed {
    lappend ::eco_released [[$block findInst $name] findITerm [eco_endpoint $name]]
  }
  foreach name $::eco_gone {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend ::eco_released $iterm
      }
    }
  }
  lassign [eco_dead_cells $::eco_released] ::eco_dead ::eco_dead_diodes

  # Nets whose pins change: new nets inside the cones and behind new
  # registers, cut nets that gain loads, and nets that lose them.
  set ::eco_internal_nets {}
  foreach cell $::eco_cone_cells {
    dict for {pin net} $::eco_pins($cell) {
      if {[eco_pin_direction $::eco_master($cell) $pin] eq "OUTPUT"} {
        lappend ::eco_internal_nets $net
      }
    }
  }
  foreach name $::eco_new {
    lappend ::eco_internal_nets [dict get $::eco_pins($name) Q]
  }
  set ::eco_internal_nets [lsort -unique $::eco_internal_nets]

  set touched [dict create]
  dict for {net cut} $::eco_cut_nets {
    set db_net [eco_cut_db_net $net]
    if {$db_net ne "NULL"} {
      dict set touched [$db_net getName] 1
    }
  }
  set dead_names {}
  foreach inst [concat $::eco_dead $::eco_dead_diodes] {
    lappend dead_names [$inst getName]
  }
  set ::eco_lost_nets [dict create]
  foreach iterm $::eco_released {
    dict set ::eco_lost_nets [[$iterm getNet] getName] 1
  }
  foreach inst [concat $::eco_dead $::eco_dead_diodes] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::eco_lost_nets [$net getName] 1
      }
    }
  }
  set ::eco_touched_nets [dict keys [dict merge $touched $::eco_lost_nets]]
}
