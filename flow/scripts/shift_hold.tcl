# ============================================================================
# shift_hold.tcl : hold repair in scan shift after the tree
# ============================================================================

# In shift mode the test clock muxes put every register on clk, so the
# sample, SPI and FEC registers and the ports see other clock paths than
# in functional mode. Their hold is repaired here against the shift
# constraints, in a session of its own, once the functional repair is done.
set ::clock_tree_built 1
set checkpoint build/$::env(DESIGN)/6_cts.odb
source flow/common/load.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}

estimate_parasitics -placement
set shift_hold_before [sta::worst_slack -min -corner slow]
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# The first register of each chain behind a scan input pad gets delay cells
# on its scan data pin until its shift hold estimate leaves the margin.
if {[info exists scan_input_hold_margin]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set pad [[lindex [[$bterm getNet] getITerms] 0] getInst]
    foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
      if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isCore]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set before [get_property $pin slack_min]
      set count 0
      while {[get_property $pin slack_min] < $scan_input_hold_margin} {
        set_dont_touch [insert_buffer -buffer_cell $scan_input_delay_cell -load_pins $pin \
          -buffer_name scan_input_delay -net_name scan_input_delay_net]
        estimate_parasitics -placement
        incr count
      }
      puts [format "shift_hold: %s from %.3f to %.3f ns with %d delay cells" [get_full_name $pin] \
        $before [get_property $pin slack_min] $count]
    }
  }
}

detailed_placement
check_placement -verbose

write_db $build_dir/6_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set summary [open $build_dir/reports/6_cts_shift.rpt w]
puts $summary [format "shift_hold_wns_slow_before_ns %8.3f" $shift_hold_before]
puts $summary [format "shift_hold_wns_slow_ns        %8.3f" [sta::worst_slack -min -corner slow]]
puts $summary [format "shift_hold_wns_fast_ns        %8.3f" [sta::worst_slack -min -corner fast]]
puts $summary [format "shift_setup_wns_slow_ns       %8.3f" [sta::worst_slack -max -corner slow]]
close $summary
