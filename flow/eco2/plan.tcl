# ============================================================================
# plan.tcl : scan chains, stitch points and spare sites
# ============================================================================

source flow/scripts/scan_common.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set eco2_scan_master    sg13g2_sdfrbpq_1
set eco2_chain_spread   0.01
set eco2_fanout_limit   8

# Each group holds what a small functional change needs: a register with
# scan and reset, a multiplexer, an XOR, and NAND, NOR and an inverter,
# from which any two-level function of ECO 1's kind can be built. The
# group's tie cells hold every input low and serve a later fix as well.
# The kinds are listed in the order in which the group is laid out.
set eco2_spare_mix {
  flop    sg13g2_sdfrbpq_1
  mux2    sg13g2_mux2_1
  xor2    sg13g2_xor2_1
  nand2   sg13g2_nand2_1
  nor2    sg13g2_nor2_1
  inv     sg13g2_inv_1
  tielo_0 sg13g2_tielo
  tielo_1 sg13g2_tielo
}

# Sites are planned 8 um inside the 100 um reach, which leaves room for
# the legaliser's steps and the group's own extent.
set eco2_spare_reach    92.0

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc eco2_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco2_is_spare {inst} {
  return [string match eco2_spare_* [$inst getName]]
}

# Scan data pins and chain ends that a net reaches, through buffers,
# inverters and delay cells.
proc eco2_scan_loads {net} {
  global partition_instance
  set scan_pins {}
  set ends {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend scan_pins $iterm
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        set output [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {($pin eq "c2p" && [string match *scan_out* [$inst getName]]) ||
                ($pin eq "scan_in" && [$inst getName] eq $partition_instance)} {
        lappend ends $iterm
      }
    }
  }
  return [list $scan_pins $ends]
}

# The registers of each chain in order from its scan input. Chain 3 enters
# the partition first, whose own length comes from its chain report.
proc eco2_chains {block} {
  global scan_chains scan_in_ports scan_out_ports partition_instance partition_dir
  global eco2_chain eco2_chain_length
  set partition_length 0
  set chain_file [open $partition_dir/reports/scan_chains.rpt]
  foreach line [split [read $chain_file] "\n"] {
    regexp {^chain\s+0\s+(\d+)} $line -> partition_length
  }
  close $chain_file

  array unset eco2_chain
  array unset eco2_chain_length
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [lindex [scan_port_net $block [lindex $scan_in_ports $chain]] 1]
    set out_iterm [lindex [scan_port_net $block [lindex $scan_out_ports $chain]] 0]
    set members {}
    set length 0
    while 1 {
      lassign [eco2_scan_loads $net] scan_pins ends
      if {[llength $scan_pins] == 1 && [llength $ends] == 0} {
        set inst [[lindex $scan_pins 0] getInst]
        lappend members $inst
        incr length
        set net [[$inst findITerm Q] getNet]
      } elseif {[llength $scan_pins] == 0 && [llength $ends] == 1 && [[[lindex $ends 0] getMTerm] getName] eq "scan_in"} {
        incr length $partition_length
        set net [[[$block findInst $partition_instance] findITerm scan_out] getNet]
      } elseif {[llength $scan_pins] == 0 && [llength $ends] == 1 && [lindex $ends 0] eq $out_iterm} {
        break
      } else {
        error "eco2: chain $chain forks or stops after $length registers at [$net getName]"
      }
    }
    set eco2_chain($chain) $members
    set eco2_chain_length($chain) $length
  }
}

# ----------------------------------------------------------------------------
# Stitch points
# ----------------------------------------------------------------------------

# A new scan register goes in ahead of the nearest chained register B of
# the main clock whose predecessor A is one too, and not a synchroniser's
# first stage, so that no chain ends differently and first and second
# stages stay neighbours. A chain takes new registers only while all four
# stay within the spread of the shortest.
proc eco2_stitch_plan {new_flops main_registers} {
  global eco2_chain eco2_chain_length eco2_chain_spread scan_chains
  set candidates {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous ""
    foreach inst $eco2_chain($chain) {
      if {$previous ne "" && [dict exists $main_registers [$inst getName]] &&
          [dict exists $main_registers [$previous getName]] && ![string match *first_stage* [$previous getName]]} {
        lappend candidates [list $inst $chain {*}[eco2_center $inst]]
      }
      set previous $inst
    }
  }

  set choices {}
  foreach flop $new_flops {
    lassign [eco2_center $flop] x y
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate inst chain candidate_x candidate_y
      lappend ranked [list [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}] $inst $chain]
    }
    lappend choices [list $flop [lsort -integer -index 0 $ranked]]
  }
  set choices [lsort -integer -command {apply {{a b} {
    expr {[lindex $a 1 0 0] - [lindex $b 1 0 0]}
  }}} $choices]

  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths $eco2_chain_length($chain)
  }
  set plan {}
  foreach choice $choices {
    lassign $choice flop ranked
    set limit [expr {int(floor([tcl::mathfunc::min {*}$lengths] * (1.0 + $eco2_chain_spread)))}]
    set placed 0
    foreach entry $ranked {
      lassign $entry distance inst chain
      if {[lindex $lengths $chain] + 1 <= $limit} {
        lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
        lappend plan [list $flop $inst $chain $distance]
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "eco2: no chain has room for [$flop getName]"
    }
  }
  return [list $plan $lengths]
}

# ----------------------------------------------------------------------------
# Spare sites
# ----------------------------------------------------------------------------

# Sites start on a triangular lattice whose covering radius is the reach.
# A lattice point off the standard-cell area (over a macro or outside the
# L) moves to the nearest cell, and is dropped when a site already stands
# within half a spacing. Sites are then added at the farthest cell until
# every cell lies within the reach.
proc eco2_spare_sites {block} {
  global eco2_spare_reach
  set reach [$block micronsToDbu $eco2_spare_reach]
  set spacing [expr {$reach * sqrt(3.0)}]
  set row_pitch [expr {$spacing * sqrt(3.0) / 2}]

  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}} continue
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]] || [eco2_is_spare $inst]} continue
    if {[$inst getPlacementStatus] eq "NONE"} continue
    lappend cells [list [$inst getName] {*}[eco2_center $inst]]
  }

  set core [$block getCoreArea]
  set sites {}
  set row 0
  for {set y [$core yMin]} {$y < [$core yMax] + $row_pitch} {set y [expr {$y + $row_pitch}]} {
    set offset [expr {$row % 2 ? $spacing / 2 : 0}]
    for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax] + $spacing} {set x [expr {$x + $spacing}]} {
      set best ""
      set best_distance 1e18
      foreach cell $cells {
        lassign $cell name cell_x cell_y
        set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $cell_x $cell_y]
        }
      }
      if {$best eq "" || $best_distance > $reach} continue
      set site [expr {$best_distance > $spacing / 8 ? $best : [list $x $y]}]
      set crowded 0
      foreach other $sites {
        if {hypot([lindex $other 0] - [lindex $site 0], [lindex $other 1] - [lindex $site 1]) < $spacing / 2} {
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

  set nearest {}
  foreach cell $cells {
    lassign $cell name cell_x cell_y
    set best 1e18
    foreach site $sites {
      set best [expr {min($best, hypot([lindex $site 0] - $cell_x, [lindex $site 1] - $cell_y))}]
    }
    lappend nearest $best
  }
  while 1 {
    set far_index -1
    set far 0
    set index 0
    foreach distance $nearest {
      if {$distance > $far} {
        set far $distance
        set far_index $index
      }
      incr index
    }
    if {$far <= $reach} break
    lassign [lindex $cells $far_index] name site_x site_y
    lappend sites [list $site_x $site_y]
    set index 0
    foreach cell $cells {
      lassign $cell name cell_x cell_y
      lset nearest $index [expr {min([lindex $nearest $index], hypot($site_x - $cell_x, $site_y - $cell_y))}]
      incr index
    }
  }
  return [list $sites [llength $cells]]
}
