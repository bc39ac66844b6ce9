# ============================================================================
# power.tcl : typical-corner power of one checkpoint
# ============================================================================

source flow/common/settings.tcl

set checkpoint $::env(POWER_DB)
set report_dir $::env(POWER_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------------------

foreach file [corner_liberty typ] {
  read_liberty $file
}

# The partition's Liberty carries no power of its own, so the top reports
# without the partition, which only loads the top's nets here.
set partition_lib $partition_views/${partition}_typ.lib
if {$design ne $partition && [file exists $partition_lib]} {
  read_liberty $partition_lib
}

read_db $checkpoint
set_cmd_units -time ns -capacitance pF -resistance kOhm

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc constraints/${design}_func.sdc

# Before the clock tree a propagated clock would drive every register from
# one unbuffered net, with a slew of many nanoseconds. There the clocks stay
# ideal, with the transition that the built tree gives at register pins.
if {[info exists ::env(POWER_CLOCK_SLEW)] && $::env(POWER_CLOCK_SLEW) ne ""} {
  set_clock_transition $::env(POWER_CLOCK_SLEW) [all_clocks]
} else {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The activity file holds one line per pin or port of the form
#   set "::so::activity(NAME)" {RATE DUTY}
# with NAME in dotted hierarchy and RATE in transitions per second. Only
# those lines are read, and each value goes on by set_power_activity.
set applied 0
if {[info exists ::env(POWER_ACTIVITY)] && $::env(POWER_ACTIVITY) ne ""} {
  set activity_file [open $::env(POWER_ACTIVITY)]
  while {[gets $activity_file line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
      set activity([string map {\\ {}} $name]) [list [expr {$rate * 1e-9}] $duty]
    }
  }
  close $activity_file

  foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists activity($name)] && [get_property $port direction] eq "input"} {
      lassign $activity($name) density duty
      set_power_activity -input_ports $port -density $density -duty $duty
      incr applied
    }
  }
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
      lassign $activity($name) density duty
      set_power_activity -pins $pin -density $density -duty $duty
      incr applied
    }
  }
  puts "power: activity on $applied pins and ports from $::env(POWER_ACTIVITY)"
}

# Flip-flops keep only the activity of their clock pins, which leaves the
# clock-pin share of their power.
set registers {}
if {[info exists ::env(POWER_CLOCK_PINS_ONLY)] && $::env(POWER_CLOCK_PINS_ONLY)} {
  foreach inst [all_registers -edge_triggered -cells] {
    if {![get_property [get_lib_cells -of_objects $inst] is_memory]} {
      lappend registers $inst
    }
  }
  foreach pin [get_pins -of_objects $registers] {
    if {[get_property $pin is_register_clock] eq "1" || [get_property $pin direction] ni {input output}} {
      continue
    }
    set name [string map {\\ {} / .} [get_full_name $pin]]
    set duty [expr {[info exists activity($name)] ? [lindex $activity($name) 1] : 0.5}]
    set_power_activity -pins $pin -density 0 -duty $duty
  }
  puts "power: [llength $registers] flip-flops with their clock pins alone"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_power -digits 6 > $report_dir/power.rpt
report_power -digits 6

if {[llength $registers]} {
  report_power -instances $registers -digits 9 > $report_dir/registers.rpt
}
puts "power: $design from $checkpoint in $report_dir"
