#!/usr/bin/env tclsh
# ============================================================================
# count_cells.tcl : cells of a synthesized netlist by unit
# ============================================================================

lassign $argv netlist report

set pattern {^\s*(\S+)\s+\\?(\S+)\s*\($}
set units {}
set macros {}
set pads 0
set boxes 0
set buffers 0
set total 0

set file [open $netlist]
while {[gets $file line] >= 0} {
  if {![regexp $pattern $line -> cell name]} continue
  if {$cell in {module}} continue
  if {[string match sg13g2_IOPad* $cell]} {
    incr pads
    continue
  }
  if {[string match RM_IHPSG13_* $cell]} {
    dict incr macros $cell
    continue
  }
  if {![string match sg13g2_* $cell]} {
    incr boxes
    continue
  }
  set unit [lindex [split $name .] 0]
  if {$unit eq $name} {
    set unit "(top)"
  }
  dict incr units $unit
  incr total
  if {[regexp {^sg13g2_(buf|inv|tie)} $cell]} {
    incr buffers
  }
}
close $file

set out [open $report w]
puts $out [format "%-24s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
  puts $out [format "%-24s %8d" $unit [dict get $units $unit]]
}
puts $out [format "%-24s %8d" "all cells" $total]
puts $out [format "%-24s %8d" "without buffers, ties" [expr {$total - $buffers}]]
foreach macro [lsort [dict keys $macros]] {
  puts $out [format "%-24s %8d" $macro [dict get $macros $macro]]
}
puts $out [format "%-24s %8d" pads $pads]
puts $out [format "%-24s %8d" "hardened blocks" $boxes]
close $out
