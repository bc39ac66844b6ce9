# ============================================================================
# boundary_slack.tcl : top's slack at the partition's pins through its Liberty
# ============================================================================

set env(DESIGN) iloilo
source flow/common/settings.tcl

set corner     $env(CORNER)
set mode       $env(MODE)
set rc         $env(RC)
set layout     $env(LAYOUT)
set top_spef   $env(TOP_SPEF)
set part_lib   $env(PARTITION_LIB)
set report_dir $env(REPORT_DIR)
set views      [expr {[info exists env(VIEWS)] ? $env(VIEWS) : "views"}]
set sdc        constraints/iloilo_$mode.sdc
set check      [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]

foreach file [list $layout $top_spef $part_lib $sdc] {
  if {![file readable $file]} {
    puts "FAIL boundary $check_name $corner $mode: $file is missing"
    exit 1
  }
}

proc read_or_fail {what script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "FAIL boundary $::check_name $::corner $::mode: cannot read $what: $message"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Views, layout and parasitics
# ----------------------------------------------------------------------------

read_or_fail "the cell views" {
  foreach file [corner_liberty $corner] {
    read_liberty $file
  }
  read_liberty $part_lib
}
read_or_fail $layout {
  read_db $layout
}
read_or_fail $sdc {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
read_or_fail $top_spef {
  read_spef $top_spef
}

# Without the model the partition's pins carry no timing at all
set model [get_lib_cells -quiet */$partition]
if {$model eq ""} {
  puts "FAIL boundary $check_name $corner $mode: no Liberty cell $partition was read"
  exit 1
}

# ----------------------------------------------------------------------------
# Paths at the partition's pins
# ----------------------------------------------------------------------------

# The model's input pins end their paths, so they are taken with -to. Its
# outputs start theirs from the model's clock arcs and are passed through.
set inputs  [get_pins -quiet u_training/* -filter "direction == input"]
set outputs [get_pins -quiet u_training/* -filter "direction == output"]
set failed 0
foreach {side pins} [list into [list -to $inputs] out [list -through $outputs]] {
  set paths [find_timing_paths -path_delay $check {*}$pins -group_path_count 1 -sort_by_slack]
  if {[llength [lindex $pins 1]] == 0 || [llength $paths] == 0} {
    puts "FAIL boundary $check_name $corner $mode $side: no constrained path at the partition's pins"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  report_checks -path_delay $check {*}$pins -group_path_count 5 -format full_clock_expanded \
    > $report_dir/${views}_boundary_${side}_${check_name}_${corner}_${mode}_$rc.rpt
  puts [format "INFO boundary %s %s %s %s %s RC %.3f ns from %s to %s" $side $check_name $corner $mode $rc \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# ----------------------------------------------------------------------------
# Scan pins in shift mode
# ----------------------------------------------------------------------------

# A view written with the scan pins held has no arc at scan_en or scan_in,
# and the pin then fails here rather than reading as met. At the slow corner
# the pins' hold is given too, since a late clock inside the partition can
# outgrow the data from the scan input pad there.
if {$mode eq "shift"} {
  set pin_checks [list $check $check_name]
  if {$corner eq "slow"} {
    lappend pin_checks min hold
  }
  foreach {pin_check pin_check_name} $pin_checks {
    foreach name {scan_en scan_in scan_out} {
      set pin [get_pins -quiet u_training/$name]
      if {$pin eq ""} {
        puts "FAIL boundary pin u_training/$name $pin_check_name $corner $mode: no such pin"
        set failed 1
        continue
      }
      set along [expr {[get_property $pin direction] eq "input" ? "-to" : "-through"}]
      set paths [find_timing_paths -path_delay $pin_check $along $pin -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts "FAIL boundary pin u_training/$name $pin_check_name $corner $mode: no constrained path at the pin"
        set failed 1
        continue
      }
      set path [lindex $paths 0]
      report_checks -path_delay $pin_check $along $pin -group_path_count 3 -format full_clock_expanded \
        > $report_dir/${views}_boundary_${name}_${pin_check_name}_${corner}_${mode}_$rc.rpt
      puts [format "INFO boundary pin u_training/%s %s %s %s %s RC %.3f ns from %s to %s" $name $pin_check_name \
        $corner $mode $rc [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
exit $failed
