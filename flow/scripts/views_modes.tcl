# ============================================================================
# views_modes.tcl : partition's Liberty with functional and shift arcs
# ============================================================================

source flow/common/settings.tcl
set corner  $::env(CORNER)
set rc      [dict get {slow max typ nom fast min} $corner]
set rc_dir  $build_dir/rc
set out_dir $build_dir/views_modes
file mkdir $out_dir

foreach file [corner_liberty $corner] {
  read_liberty $file
}
read_db $build_dir/8_final.odb

# ----------------------------------------------------------------------------
# Constraints of both modes
# ----------------------------------------------------------------------------

proc sdc_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

proc held_port {line} {
  if {[regexp {^set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> port]} {
    return [string trim $port]
  }
  return ""
}

set shift_held {}
foreach line [sdc_lines constraints/${design}_shift.sdc] {
  set port [held_port $line]
  if {$port ne ""} {
    lappend shift_held $port
  }
}

# A pin held only by the functional SDC (scan_en, scan_in) is left free, as
# the shift SDC leaves it. test_mode is held by both and keeps its functional
# value. The reset bypass muxes that it selects stand in the top's reset
# synchronizers, and the partition's netlist leaves the pin unconnected, so
# its value changes no arc here.
set views_sdc [open $out_dir/views_modes_$corner.sdc w]
set freed {}
foreach line [sdc_lines constraints/${design}_func.sdc] {
  set port [held_port $line]
  if {[string match set_driving_cell* $line]} {
    continue
  }
  if {$port ne "" && $port ni $shift_held} {
    lappend freed $port
    continue
  }
  puts $views_sdc $line
}
close $views_sdc

if {[lsort $freed] ne {scan_en scan_in}} {
  puts "views_modes: expected to free scan_en and scan_in, freed '$freed'"
  exit 1
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $out_dir/views_modes_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $rc_dir/$rc.spef

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
