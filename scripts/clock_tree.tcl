# ============================================================================
# clock_tree.tcl : latency, skew and depth of the core clock tree
# ============================================================================

# Run by make clock-tree from the project's root, with DESIGN, CLOCK_STAGE
# and CLOCK_CORNER in the environment. The final stage is timed on its SPEF,
# earlier ones on the placement estimate. The report goes to
# build/DESIGN/reports/clock_tree_STAGE_CORNER.rpt, or beside
# CLOCK_CHECKPOINT where that names another database.

set stage  [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "8_final"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]

source flow/common/settings.tcl
source flow/$design/config.tcl

# one corner alone, so that arrivals are that corner's
set checkpoint $build_dir/$stage.odb
set report_file $build_dir/reports/clock_tree_${stage}_$corner.rpt
if {[info exists ::env(CLOCK_CHECKPOINT)]} {
  set checkpoint $::env(CLOCK_CHECKPOINT)
  set report_file [file rootname $checkpoint]_clock_tree_$corner.rpt
}
if {![file exists $checkpoint]} {
  error "clock_tree: $checkpoint not found"
}
define_corners $corner
foreach file [corner_liberty $corner] {
  read_liberty $file
}
if {$design ne $partition} {
  read_liberty $partition_views/${partition}_$corner.lib
}
read_db $checkpoint
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
set_platform_rc

if {$stage eq "8_final"} {
  set spef [file rootname $checkpoint].spef
  if {![file exists $spef]} {
    error "clock_tree: $spef not found"
  }
  read_spef $spef
  set parasitics "SPEF of $stage"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate of $stage"
}

set block [ord::get_db_block]
if {![info exists clock_pad]} {
  error "clock_tree: $design has no clock pad"
}

# ----------------------------------------------------------------------------
# Stage classes
# ----------------------------------------------------------------------------

# Every cell on a clock path falls in one class, by master and name.
proc stage_class {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    sg13g2_IOPad* { return pad }
    sg13g2_slgcp* { return gate }
    sg13g2_mux2*  { return test_mux }
    sg13g2_dly*   { return balance }
  }
  switch -glob -- $name {
    clock_root*          { return root }
    *clock_root_net*     { return trunk }
    clkbuf_leaf*         { return leaf }
    clock_leaf*          { return leaf }
    clkbuf*              { return tree }
    u_clock_reset.*      { return divider }
  }
  return other
}

set classes {pad trunk root tree leaf gate test_mux divider balance other}

# The divided clock is defined on this cell's output. Its registers'
# arrivals count from one of its edges, a whole number of half periods
# after the clk edge that launched it.
set divider_output u_clock_reset.u_fec_div_buffer.u_cell
set divided_clock  fec_div

# Input that carries the clock through each kind of cell on the path: the
# muxes' A0 is the functional clock.
set clock_inputs {A CLK A0 pad}

# Arrival of the clock's rising edge at a pin, which is a falling one
# behind an odd number of inverters.
proc pin_arrival {name polarity} {
  set value [get_property [get_pins $name] arrival_max_$polarity]
  if {$value eq "" || $value < -1e20} {
    return ""
  }
  return $value
}

proc flip {polarity inst} {
  if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
    return [expr {$polarity eq "rise" ? "fall" : "rise"}]
  }
  return $polarity
}

# Cells on the clock path of a sink, driver nearest the port first.
proc clock_path {iterm} {
  global clock_inputs
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set path [linsert $path 0 [list $inst [[$driver getMTerm] getName]]]
    if {[llength $path] > 200} {
      error "clock_tree: the clock path of [[$iterm getInst] getName] does not end"
    }
    set net "NULL"
    foreach input $clock_inputs {
      set term [$inst findITerm $input]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set net [$term getNet]
        break
      }
    }
  }
  return $path
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  lappend sinks [get_full_name $pin]
}
if {[llength $sinks] == 0} {
  error "clock_tree: no register of clk"
}

foreach class $classes {
  set total($class) 0.0
  set count($class) 0
}
set arrivals {}
set depths {}
set worst_path {}
set worst_arrival -1.0
set elsewhere 0
set divided_arrivals {}
foreach sink $sinks {
  set iterm [sta::sta_to_db_pin [get_pins $sink]]
  set path [clock_path $iterm]
  if {[[lindex $path 0 0] getName] ne $clock_pad} {
    incr elsewhere
    continue
  }

  # sinks of the divided clock are timed from the divider's output
  set divided 0
  foreach step $path {
    if {[[lindex $step 0] getName] eq $divider_output} {
      set divided 1
    }
  }
  set arrival [pin_arrival $sink rise]
  if {$arrival eq ""} {
    error "clock_tree: no arrival at $sink"
  }
  if {$divided} {
    set half [expr {[get_property [get_clocks $divided_clock] period] / 2.0}]
    lappend divided_arrivals [expr {$arrival - floor($arrival / $half) * $half}]
    continue
  }
  lappend arrivals $arrival
  lappend depths [llength $path]

  set previous 0.0
  set polarity rise
  foreach step $path {
    lassign $step inst output
    set class [stage_class $inst]
    set polarity [flip $polarity $inst]
    set time [pin_arrival "[$inst getName]/$output" $polarity]
    if {$time eq ""} {
      error "clock_tree: no arrival at [$inst getName]/$output"
    }
    set total($class) [expr {$total($class) + $time - $previous}]
    incr count($class)
    set previous $time
  }
  set total(other) [expr {$total(other) + $arrival - $previous}]
  if {$arrival > $worst_arrival} {
    set worst_arrival $arrival
    set worst_path $path
    set worst_sink $sink
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set sink_count [llength $arrivals]
set sorted [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $sink_count}]
set low  [lindex $sorted 0]
set high [lindex $sorted end]
set depth_sorted [lsort -integer $depths]

set report [open $report_file w]
puts $report "clock clk, $sink_count register clock pins behind $clock_pad, corner $corner, $parasitics"
puts $report "($elsewhere clock pins of registers that clk reaches only in test modes are left out)"
puts $report ""
puts $report [format "%-28s %8.3f ns" "latency_min" $low]
puts $report [format "%-28s %8.3f ns" "latency_mean" $mean]
puts $report [format "%-28s %8.3f ns" "latency_max" $high]
puts $report [format "%-28s %8.3f ns" "skew (max - min)" [expr {$high - $low}]]
puts $report [format "%-28s %8.3f ns" "spread 1% to 99%" \
  [expr {[lindex $sorted [expr {int(0.99 * ($sink_count - 1))}]] - [lindex $sorted [expr {int(0.01 * ($sink_count - 1))}]]}]]
puts $report [format "%-28s %5d to %d cells" "depth" [lindex $depth_sorted 0] [lindex $depth_sorted end]]
puts $report ""
puts $report "Mean latency by stage class, over every sink:"
puts $report [format "%-12s %10s %12s" class ns cells/sink]
foreach class $classes {
  puts $report [format "%-12s %10.3f %12.2f" $class [expr {$total($class) / $sink_count}] \
    [expr {double($count($class)) / $sink_count}]]
}
puts $report ""
if {[llength $divided_arrivals]} {
  set divided_sorted [lsort -real $divided_arrivals]
  puts $report [format "%-28s %8.3f ns" "${divided_clock}_latency_min" [lindex $divided_sorted 0]]
  puts $report [format "%-28s %8.3f ns" "${divided_clock}_latency_max" [lindex $divided_sorted end]]
  puts $report "([llength $divided_arrivals] registers of the divided clock, from the clk edge at the port)"
  puts $report ""
}
puts $report "Latest sink $worst_sink at [format %.3f $worst_arrival] ns:"
set previous 0.0
set polarity rise
foreach step $worst_path {
  lassign $step inst output
  set polarity [flip $polarity $inst]
  set time [pin_arrival "[$inst getName]/$output" $polarity]
  puts $report [format "  %8.3f %7.3f  %-10s %-22s %s" $time [expr {$time - $previous}] \
    [stage_class $inst] [[$inst getMaster] getName] [$inst getName]]
  set previous $time
}
close $report
puts "clock_tree: [format {%.3f to %.3f ns, mean %.3f, depth up to %d} $low $high $mean [lindex $depth_sorted end]]"

# The latency target holds at the slow corner, for the core clock and the
# divided clock alike.
set limit [expr {[info exists ::env(CLOCK_LIMIT_NS)] ? $::env(CLOCK_LIMIT_NS) : 4.0}]
set latest $high
set figures [format "clk %.3f ns" $high]
if {[llength $divided_arrivals]} {
  set latest [expr {max($latest, [lindex $divided_sorted end])}]
  append figures [format ", %s %.3f ns" $divided_clock [lindex $divided_sorted end]]
}
if {$corner ne "slow"} {
  puts "INFO clock latency at $corner: $figures, skew [format %.3f [expr {$high - $low}]] ns"
} elseif {$latest <= $limit} {
  puts "PASS clock latency: $figures, limit $limit ns at $corner"
} else {
  puts "FAIL clock latency: $figures, limit $limit ns at $corner"
  exit 1
}
