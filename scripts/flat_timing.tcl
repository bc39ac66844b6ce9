# ============================================================================
# flat_timing.tcl : flat timing of the die through the partition
# ============================================================================

# One corner is loaded in each session, because a session with several
# mixes their latencies on generated clocks.
set env(DESIGN) iloilo
source flow/common/settings.tcl

set corner     $env(CORNER)
set top_dir    [expr {[info exists env(TOP_DIR)] ? $env(TOP_DIR) : "build/iloilo"}]
set part_dir   [expr {[info exists env(PARTITION_DIR)] ? $env(PARTITION_DIR) : "build/$partition"}]
set sdc        [expr {[info exists env(SDC)] ? $env(SDC) : "constraints/iloilo_func.sdc"}]
set report_dir [expr {[info exists env(REPORT_DIR)] ? $env(REPORT_DIR) : "build/checks"}]
set top_spef   [expr {[info exists env(TOP_SPEF)] ? $env(TOP_SPEF) : "$top_dir/8_final.spef"}]
set part_spef  [expr {[info exists env(PARTITION_SPEF)] ? $env(PARTITION_SPEF) : "$part_dir/8_final.spef"}]
set rc         [expr {[info exists env(RC)] ? $env(RC) : "nominal"}]
set check      [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]
set mode       [file rootname [lindex [split [file tail $sdc] _] end]]

foreach file [list $top_dir/8_final.v $top_spef $part_dir/8_final.v $part_spef $sdc] {
  if {![file readable $file]} {
    puts "FAIL $check_name $corner: $file is missing"
    exit 1
  }
}

# A view that cannot be read ends the check with its message.
proc read_or_fail {what script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "FAIL $::check_name $::corner: cannot read $what: $message"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_or_fail "the cell views" {
  foreach file [corner_liberty $corner] {
    read_liberty $file
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The partition's own netlist stands in for its abstract, so its paths are
# timed cell by cell with the top's.
read_or_fail "the netlists" {
  read_verilog $part_dir/8_final.v
  read_verilog $top_dir/8_final.v
  link_design -hier iloilo
}

read_or_fail "the parasitics" {
  read_spef $top_spef
  read_spef -path u_training $part_spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_or_fail $sdc {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A driver without parasitics passes only where its net has no load, as on
# the SRAM outputs that the design leaves open.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "FAIL parasitics $corner: cannot read the annotation line '$name'"
    exit 1
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend unannotated $name
  }
}
set failed 0
if {[llength $unannotated] == 0} {
  puts "PASS parasitics $corner: every driver with a load is annotated"
} else {
  puts "FAIL parasitics $corner: [llength $unannotated] drivers with loads lack parasitics, first [lindex $unannotated 0]"
  set failed 1
}

# ----------------------------------------------------------------------------
# Worst path
# ----------------------------------------------------------------------------

set paths [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "FAIL $check_name $corner: no constrained path was found"
  exit 1
}
set path  [lindex $paths 0]
set slack [get_property $path slack]
set start [get_full_name [get_property $path startpoint]]
set end   [get_full_name [get_property $path endpoint]]

report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded \
  > $report_dir/flat_${check_name}_${corner}_${mode}_$rc.rpt

# ----------------------------------------------------------------------------
# Partition boundary
# ----------------------------------------------------------------------------

# Paths into and out of the partition, for comparison with the top's
# timing through the partition's Liberty views
foreach {side direction} {into input out output} {
  set pins [get_pins -quiet u_training/* -filter "direction == $direction"]
  set crossing [find_timing_paths -path_delay $check -through $pins -group_path_count 1 -sort_by_slack]
  if {[llength $pins] == 0 || [llength $crossing] == 0} {
    puts "FAIL boundary $side $check_name $corner: no constrained path crosses the partition's pins"
    exit 1
  }
  set crossing [lindex $crossing 0]
  puts [format "INFO boundary %s %s %s %s %s RC %.3f ns from %s to %s" $side $check_name $corner $mode $rc \
    [get_property $crossing slack] [get_full_name [get_property $crossing startpoint]] \
    [get_full_name [get_property $crossing endpoint]]]
  report_checks -path_delay $check -through $pins -group_path_count 5 -format full_clock_expanded \
    > $report_dir/flat_boundary_${side}_${check_name}_${corner}_${mode}_$rc.rpt
}

# Scan pins in shift mode, for the same comparison pin by pin
proc scan_pin_slack {check check_name} {
  global corner mode rc report_dir failed
  foreach name {scan_en scan_in scan_out} {
    set pin [get_pins -quiet u_training/$name]
    set crossing {}
    if {$pin ne ""} {
      set crossing [find_timing_paths -path_delay $check -through $pin -group_path_count 1 -sort_by_slack]
    }
    if {[llength $crossing] == 0} {
      puts "FAIL boundary pin u_training/$name $check_name $corner $mode: no constrained path through the pin"
      set failed 1
      continue
    }
    set crossing [lindex $crossing 0]
    puts [format "INFO boundary pin u_training/%s %s %s %s %s RC %.3f ns from %s to %s" $name $check_name $corner \
      $mode $rc [get_property $crossing slack] [get_full_name [get_property $crossing startpoint]] \
      [get_full_name [get_property $crossing endpoint]]]
    report_checks -path_delay $check -through $pin -group_path_count 3 -format full_clock_expanded \
      > $report_dir/flat_boundary_${name}_${check_name}_${corner}_${mode}_$rc.rpt
  }
}
if {$mode eq "shift"} {
  scan_pin_slack $check $check_name
}

# Hold is judged at the slow corner as well, where a late clock inside the
# partition can outgrow the data from a top port.
if {$check eq "max"} {
  set hold_paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
  if {[llength $hold_paths] == 0} {
    puts "FAIL hold $corner: no constrained path was found"
    exit 1
  }
  set hold_path  [lindex $hold_paths 0]
  set hold_slack [get_property $hold_path slack]
  set hold_verdict [expr {$hold_slack >= 0 ? "PASS" : "FAIL"}]
  if {$hold_verdict eq "FAIL"} {
    set failed 1
  }
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $report_dir/flat_hold_${corner}_${mode}_$rc.rpt
  if {$mode eq "shift"} {
    scan_pin_slack min hold
  }
  puts [format "%s hold %s %s RC %.3f ns from %s to %s" $hold_verdict $corner $rc $hold_slack \
    [get_full_name [get_property $hold_path startpoint]] [get_full_name [get_property $hold_path endpoint]]]
}

set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  set failed 1
}
puts [format "%s %s %s %s RC %.3f ns from %s to %s" $verdict $check_name $corner $rc $slack $start $end]
exit $failed
