# ============================================================================
# cts.tcl : clock trees, timing repair and legalisation
# ============================================================================

set checkpoint build/$::env(DESIGN)/5_place.odb
source flow/common/load.tcl
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The partition's ports have no pads, so each gets a buffer between it and
# its logic. buffer_ports leaves out the inputs held by case analysis in
# the functional constraints, and those that switch in shift mode get
# theirs from insert_buffer. Repair would remove these as idle in the
# functional mode, so they are kept by dont_touch.
if {$design eq $partition} {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
  foreach port $shift_inputs {
    set net [[$block findBTerm $port] getNet]
    set_dont_touch [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer]
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set tree_options [list -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew]
if {$cts_buffer_distance ne ""} {
  lappend tree_options -distance_between_buffers $cts_buffer_distance
}
if {[info exists cts_load_ratio]} {
  lappend tree_options -load_ratio $cts_load_ratio
}
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options

# A clock of a few registers can be left without a cell of its own, which
# sign-off reads as a missing tree. Each net that still feeds register clock
# pins straight from a port, pad, mux or gate gets one buffer. Registers
# without a clock are left out, because the spare flops' clock pins sit on
# their group's dont_touch tie nets.
set bare_nets {}
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
  set net [[[sta::sta_to_db_pin $pin] getNet] getName]
  if {$net in $bare_nets} continue
  set driver [[$block findNet $net] getFirstOutput]
  if {$driver eq "NULL"} {
    lappend bare_nets $net
  } elseif {![string match {sg13g2_[bi][un][fv]*} [[[$driver getInst] getMaster] getName]]} {
    lappend bare_nets $net
  }
}
foreach net $bare_nets {
  set buffer [insert_buffer -buffer_cell $small_clock_buffer -net $net -buffer_name clock_leaf]
  puts "cts: buffer [get_full_name $buffer] on $net"
}

# ----------------------------------------------------------------------------
# Tree kept
# ----------------------------------------------------------------------------

# Hold repair otherwise resizes tree cells into delay cells: once it put
# 0.9 ns on the root of the divided clock, which all of its registers then
# carried. Hold is mended on the data paths instead.
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clock_leaf* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr tree_cells
  }
}
puts "cts: $tree_cells tree cells kept"

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Early registers
# ----------------------------------------------------------------------------

# A register that drives a divided clock is clocked near the root, because
# the tree builder balances the divided clock's own leaves instead. In shift
# it is a scan register like the rest and must meet the port skew limit, so
# delay cells go on its clock pin, one at a time, until its arrival is
# within balance_gap of the mean.
if {[info exists balanced_clock_pins]} {
  estimate_parasitics -placement
  # registers of the core clock alone: the SPI registers' arrivals count
  # from spi_sclk edges and would raise the mean by about 0.4 ns
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set pins [get_pins $balanced_clock_pins]
  if {[llength $pins] == 0} {
    error "no pin matches $balanced_clock_pins"
  }
  foreach pin $pins {
    set before [get_property $pin arrival_max_rise]
    set count 0
    while {$mean_arrival - [get_property $pin arrival_max_rise] > $balance_gap} {
      set_dont_touch [insert_buffer -buffer_cell $balance_delay_cell -load_pins $pin \
        -buffer_name clock_balance -net_name clock_balance_net]
      estimate_parasitics -placement
      incr count
    }
    puts [format "cts: %s from %.3f to %.3f ns with %d delay cells, mean %.3f ns" [get_full_name $pin] \
      $before [get_property $pin arrival_max_rise] $count $mean_arrival]
  }

  # The divider register also continues a scan chain, and the tree builder
  # hangs that data pin on the divided clock's nets, where hold repair then
  # padded the clock itself (0.5 ns). Data loads get a buffer of their own
  # and the divided clock's nets up to its defining cell are kept.
  foreach pin $pins {
    set register [[sta::sta_to_db_pin $pin] getInst]
    set frontier [list [[$register findITerm Q] getNet]]
    set clock_nets {}
    set data_pins {}
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      lappend clock_nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match clkbuf_* [$load getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend frontier [$output getNet]
            }
          }
        } elseif {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_inv_*} $master]} {
          lappend data_pins [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    # The buffer stands beside the register, so that the wire to the data
    # loads hangs on the buffer and not on the divided clock. Left where
    # the tool put it, among its loads 550 um away, it made the clock net
    # 0.21 pF and the divided clock 1.1 ns later (run 021).
    if {[llength $data_pins]} {
      set data_buffer [insert_buffer -buffer_cell $divider_data_buffer -load_pins $data_pins -buffer_name divider_data]
      set data_buffer [$block findInst [get_full_name $data_buffer]]
      $data_buffer setLocation {*}[$register getLocation]
    }
    foreach net $clock_nets {
      $net setDoNotTouch 1
    }
    puts "cts: [llength $data_pins] data pins split off [llength $clock_nets] divided clock nets"
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

write_db $build_dir/6_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set summary [open $build_dir/reports/6_cts.rpt w]
puts $summary [format "setup_wns_slow_ns      %8.3f" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup_tns_slow_ns      %8.3f" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_fast_ns       %8.3f" [sta::worst_slack -min -corner fast]]
puts $summary [format "hold_tns_fast_ns       %8.3f" [sta::total_negative_slack -min -corner fast]]
puts $summary [format "hold_wns_slow_ns       %8.3f" [sta::worst_slack -min -corner slow]]
puts $summary [format "instances              %8d" [llength [$block getInsts]]]
close $summary

report_clock_skew > $build_dir/reports/6_cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build_dir/reports/6_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $build_dir/reports/6_cts_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build_dir/reports/6_cts_electrical.rpt
