# ============================================================================
# check.tcl : constraint, macro and supply checks of a checkpoint
# ============================================================================

set checkpoint build/$::env(DESIGN)/$::env(CHECKPOINT)
source flow/common/load.tcl

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A forwarded clock's output port is no data endpoint, and an endpoint that
# only a path delay from an inner pin reaches is timed all the same, so
# both are left out.
set endpoints_report $build_dir/reports/check_${mode}_endpoints.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $endpoints_report
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set report_file [open $endpoints_report]
foreach line [split [read $report_file] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {\s} $name] || $name in $clock_sources} continue
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint ne "" && [llength [find_timing_paths -to $endpoint -path_delay max]]} continue
  lappend failures "constraints: unconstrained endpoint $name"
}
close $report_file

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName]: not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName]: outside the core"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend failures "macro [$inst getName]: turned to [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure [lrange $failures 0 49] {
  puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
  puts "CHECK FAIL [llength $failures] problems in $checkpoint ($mode)"
  exit 1
}
puts "CHECK PASS $checkpoint ($mode)"
