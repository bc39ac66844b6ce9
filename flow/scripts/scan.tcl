# ============================================================================
# scan.tcl : first global placement and scan chains by location
# ============================================================================

set checkpoint build/$::env(DESIGN)/3_pdn.odb
source flow/common/load.tcl
source flow/scripts/scan_common.tcl

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

global_placement -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Chain units
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc remove_dead_logic {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_logic $input
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# A synchronizer's first stage must feed only its second stage, so the two
# travel as one unit and the chain enters the second from the first.
set second_of {}
foreach inst $flops {
  if {![string match *first_stage* [$inst getName]]} continue
  set q_net [[$inst findITerm Q] getNet]
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      dict set second_of [$inst getName] [$iterm getInst]
    }
  }
}
set seconds [lmap name [dict keys $second_of] { [dict get $second_of $name] getName }]

# Each flop's functional clock, from the timer. A chain that leaves a
# domain other than the main one returns to the main domain before it
# enters another, so that every functional path between neighbours in a
# chain is a path that the constraints already time or bound.
set domain_of {}
set domain_size {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach cell [all_registers -clock $name -cells] {
    dict set domain_of [string map {\\ {}} [get_full_name $cell]] $name
    dict incr domain_size $name
  }
}
set main_domain [lindex [lsort -integer -decreasing -stride 2 -index 1 $domain_size] 0]
puts "scan: flops by clock $domain_size"

proc domain {name} {
  global domain_of main_domain
  set name [string map {\\ {}} $name]
  if {[dict exists $domain_of $name]} {
    return [dict get $domain_of $name]
  }
  return $main_domain
}

# Among the other domains, falling-edge flops (a clock inverted by
# synthesis) come first in their chain.
proc falling_edge {inst} {
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [$clock_net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]}]
}

# Units are ordered along a serpentine of horizontal bands.
set band [expr {[$block micronsToDbu $scan_band]}]
set units {}
foreach inst $flops {
  if {[$inst getName] in $seconds} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  set members [list $inst]
  if {[dict exists $second_of [$inst getName]]} {
    lappend members [dict get $second_of [$inst getName]]
  }
  set unit_domain [domain [$inst getName]]
  set rank [expr {$unit_domain eq $main_domain ? 2 : [falling_edge $inst] ? 0 : 1}]
  lappend units [list $rank $row $key $members $unit_domain]
}
set units [lsort -integer -index 2 $units]
set units [lsort -integer -index 1 $units]
set flop_count [llength $flops]

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# At the top the last chain runs through the partition first, so its own
# part is shorter by the partition's chain.
set partition_length 0
if {$design ne $partition} {
  set chain_file [open $partition_dir/reports/scan_chains.rpt]
  foreach line [split [read $chain_file] "\n"] {
    if {[regexp {^chain\s+0\s+(\d+)} $line -> length]} {
      set partition_length $length
    }
  }
  close $chain_file
}
set total [expr {$flop_count + $partition_length}]
set target [expr {round(double($total) / $scan_chains)}]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# The scan output gates and their enable buffer stand on the core row
# nearest their pad, on the first free sites from the point closest to the
# pad's core pin, and stay there through placement.
proc place_beside_pad {block gate pad pin} {
  lassign [[$pad findITerm $pin] getAvgXY] found pin_x pin_y
  set width [[$gate getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_x [$box xMin]
    set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    set distance [expr {abs($x + $width / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    lappend best [list $distance $row $x]
  }
  foreach candidate [lsort -integer -index 0 $best] {
    lassign $candidate distance row x
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    for {set step 0} {$step < 200} {incr step} {
      foreach try [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
        if {$try < [$box xMin] || $try + $width > [$box xMax]} continue
        if {![site_taken $block $try [$box yMin] [expr {$try + $width}] [$box yMax]]} {
          $gate setOrient [$row getOrient]
          $gate setLocation $try [$box yMin]
          $gate setPlacementStatus FIRM
          return
        }
      }
    }
  }
  error "scan: no free site for [$gate getName] beside [$pad getName]"
}

proc site_taken {block x0 y0 x1 y1} {
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# The gates take scan_en from a buffer of their own beside the scan_en pad,
# and every other load from a second buffer there. The pad's net is kept
# from repair, so the gates do not end up deep in the scan enable tree,
# where they missed the shift budget to the scan outputs by 2.9 ns.
if {[info exists scan_out_gate]} {
  lassign [scan_port_net $block $scan_enable_port] scan_enable_term pad_net
  set enable_pad [$scan_enable_term getInst]
  set tree_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer] scan_en_tree_buffer]
  set tree_net [odb::dbNet_create $block scan_en_tree]
  foreach iterm [$pad_net getITerms] {
    if {[$iterm getInst] eq $enable_pad} continue
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$tree_buffer findITerm A] connect $pad_net
  [$tree_buffer findITerm X] connect $tree_net
  place_beside_pad $block $tree_buffer $enable_pad p2c

  set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer] scan_out_enable_buffer]
  set scan_enable_net [odb::dbNet_create $block scan_out_enable]
  [$gate_buffer findITerm A] connect $pad_net
  [$gate_buffer findITerm X] connect $scan_enable_net
  place_beside_pad $block $gate_buffer $enable_pad p2c

  set untouched [list $pad_net $scan_enable_net $tree_buffer $gate_buffer]
}

set report [open $build_dir/reports/scan_chains.rpt w]
puts $report "# chain length first last"

set position 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [scan_port_net $block [lindex $scan_in_ports $chain]] in_term chain_net
  lassign [scan_port_net $block [lindex $scan_out_ports $chain]] out_term out_net out_kind
  set length 0

  if {$design ne $partition && $chain == $scan_chains - 1} {
    set partition_inst [$block findInst $partition_instance]
    set chain_net [[$partition_inst findITerm scan_out] getNet]
    set length $partition_length
  }
  if {$chain_net eq "NULL"} {
    set chain_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    $in_term connect $chain_net
  }

  # chain members by location
  set chain_units {}
  while {$position < [llength $units] && ($length < $target || $chain == $scan_chains - 1)} {
    set unit [lindex $units $position]
    lappend chain_units $unit
    incr length [llength [lindex $unit 3]]
    incr position
  }

  # other domains first, each group followed by a main-domain unit
  set main_units {}
  set groups {}
  foreach unit $chain_units {
    if {[lindex $unit 4] eq $main_domain} {
      lappend main_units $unit
    } else {
      dict lappend groups [list [lindex $unit 0] [lindex $unit 4]] $unit
    }
  }
  set chain_units {}
  foreach group [lsort -index 0 -integer [dict keys $groups]] {
    lappend chain_units {*}[dict get $groups $group]
    if {[llength $main_units]} {
      lappend chain_units [lindex $main_units 0]
      set main_units [lrange $main_units 1 end]
    }
  }
  lappend chain_units {*}$main_units

  set first ""
  foreach unit $chain_units {
    foreach inst [lindex $unit 3] {
      [$inst findITerm SCD] connect $chain_net
      set chain_net [pin_net $block $inst Q]
      if {$first eq ""} {
        set first [$inst getName]
      }
      set last [$inst getName]
    }
  }

  # The scan output was tied low in the RTL. The tie and any buffer behind
  # it go once they drive nothing.
  if {$out_net ne "NULL"} {
    $out_term disconnect
    remove_dead_logic $out_net
  }

  # A partition's scan output gets a buffer of its own, since the last
  # flop's net may already drive another port.
  if {$out_kind eq "port"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $chain_net
    set chain_net [odb::dbNet_create $block scan_out_net_$chain]
    [$buffer findITerm X] connect $chain_net
  }
  # At the top each chain ends on a NAND with scan_en and an inverter beside
  # its scan output pad, so that the pad stays at 0 in functional mode and
  # does not switch its board load. The inverter is strong, since the pad's
  # delay into 10 pF grows with the slew at its core pin.
  if {$out_kind eq "pad" && [info exists scan_out_gate]} {
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$chain]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_driver] scan_out_driver_$chain]
    set gated_net [odb::dbNet_create $block scan_out_gated_n_$chain]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $scan_enable_net
    [$gate findITerm Y] connect $gated_net
    [$driver findITerm A] connect $gated_net
    set chain_net [odb::dbNet_create $block scan_out_gated_$chain]
    [$driver findITerm Y] connect $chain_net
    place_beside_pad $block $gate [$out_term getInst] c2p
    place_beside_pad $block $driver [$out_term getInst] c2p
    lappend untouched $gate $driver $gated_net
  }
  $out_term connect $chain_net

  puts $report [format "chain %d %d %s %s" $chain $length $first $last]
}
close $report

if {[info exists untouched]} {
  foreach item $untouched {
    $item setDoNotTouch 1
  }
}

# The new buffers join the supply nets.
global_connect

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db $build_dir/4_scan.odb
write_verilog $build_dir/4_scan.v
