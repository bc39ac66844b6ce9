# ============================================================================
# bus_plan.tcl : long buses of the routed top with stations and slack
# ============================================================================

set env(DESIGN) iloilo
source flow/common/settings.tcl

set database      [expr {[info exists env(DATABASE)] ? $env(DATABASE) : "build/iloilo/8_final.odb"}]
set spef          [expr {[info exists env(SPEF)] ? $env(SPEF) : "build/iloilo/8_final.spef"}]
set partition_lib [expr {[info exists env(PARTITION_LIB)] ? $env(PARTITION_LIB) : "build/$partition/${partition}_slow.lib"}]
set sdc           [expr {[info exists env(SDC)] ? $env(SDC) : "constraints/iloilo_func.sdc"}]
set out_dir       [expr {[info exists env(OUT_DIR)] ? $env(OUT_DIR) : "build/checks/bus_plan"}]

proc fail {message} {
  puts "FAIL bus plan: $message"
  exit 1
}

# inputs
foreach file [list $database $spef $partition_lib $sdc {*}[corner_liberty slow]] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Planned buses
# ----------------------------------------------------------------------------

# Each bus of the specification's long-bus table is found from the
# registers or pins at its two ends. Names are matched after escapes and
# the register suffix of synthesis are removed, and a pattern with a slash
# names a pin. A station is a register passed between the two ends. SRAM
# read registers count as the memory's own, since each read is meant to be
# registered beside its macro.
set planned_buses {
  {
    name     "Preload reload"
    width    64
    stations 1
    from     {u_preload_store.g_image*.u_image.read_data*}
    to       {
      windows     {u_feedback.g_window*.u_window.g_word*.word*}
      feedforward {u_feedforward.g_word*.word_value*}
    }
  }
  {
    name     "Preload save"
    width    64
    stations 1
    from     {u_feedback.g_window*.u_window.g_lane*.u_lane.coefficient* u_feedforward.g_word*.word_value*}
    to       {
      images {u_preload_store.g_image*.u_image.write_data_q*}
    }
  }
  {
    name     "Delay-line read"
    width    16
    stations 1
    from     {u_feedback.u_delay_line.read_data*}
    to       {
      windows {u_feedback.g_window*.u_window.g_bank*.u_history.*}
    }
  }
  {
    name     "Decision and error broadcast"
    width    5
    stations 1
    from     {u_feedback.u_slicer.decision_code* u_feedback.u_slicer.error_sign u_feedback.u_slicer.decision_valid}
    to       {
      {windows 1 to 3} {u_feedback.g_window?1?.u_window.* u_feedback.g_window?2?.u_window.* u_feedback.g_window?3?.u_window.*}
      feedforward      {u_feedforward.*}
    }
  }
  {
    name     "Window sums"
    width    96
    stations 1
    from     {u_feedback.g_window*.u_window.window_sum*}
    to       {
      slicer {u_feedback.u_slicer.*}
    }
  }
  {
    name     "Sync flags with each symbol"
    width    2
    stations 1
    from     {u_sample_port.symbol_seg_sync u_sample_port.symbol_field_sync}
    to       {
      fec_port {u_fec_port.*}
    }
  }
  {
    name     "Field sync strobe"
    width    1
    stations 0
    from     {u_training/field_strobe}
    to       {
      sample_port {u_sample_port.*}
    }
  }
  {
    name     "Feedforward sum"
    width    24
    stations 1
    from     {u_feedforward.ff_sum?[0-9]*}
    to       {
      slicer {u_feedback.u_slicer.*}
    }
  }
  {
    name     "Sample stream"
    width    24
    stations 0
    from     {u_sample_port.pair_x0* u_sample_port.pair_x1* u_sample_port.pair_strobe
              u_sample_port.pair_seg_start u_sample_port.pair_field_start u_sample_port.pair_last_segment}
    to       {
      feedforward {u_feedforward.*}
      training    {u_training/*}
    }
  }
  {
    name     "Path reports"
    width    52
    stations 0
    from     {u_training/report?[0-9]*}
    to       {
      path_tracker {u_path_tracker.*}
    }
  }
}

# ----------------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------------

proc read_or_fail {what script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "cannot read $what: $message"
  }
}

read_or_fail "the slow corner's Liberty" {
  foreach file [corner_liberty slow] {
    read_liberty $file
  }
  read_liberty $partition_lib
}
read_or_fail $database {
  read_db $database
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Routed wire of every signal net
# ----------------------------------------------------------------------------

# centre lines, without vias and patches
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
set routed 0
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set net_name [$net getName]
  lappend signal_nets $net_name
  set wire_um($net_name) 0.0
  set layers($net_name) {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  incr routed
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia] || [$walker isPatch]} {
      continue
    }
    set length [expr {double(abs(([$shape xMax] - [$shape xMin]) - ([$shape yMax] - [$shape yMin]))) / $dbu}]
    set layer [[$shape getTechLayer] getName]
    if {[dict exists $layers($net_name) $layer]} {
      set length [expr {$length + [dict get $layers($net_name) $layer]}]
    }
    dict set layers($net_name) $layer $length
  }
  set wire_um($net_name) [tcl::mathop::+ 0.0 {*}[dict values $layers($net_name)]]
}
if {$routed == 0} {
  fail "no signal net of $database is routed"
}
puts "bus plan: $routed of [llength $signal_nets] signal nets routed in $database"

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# Clocks are taken as built, so port budgets follow the tree.
set ::clock_tree_built 1
read_or_fail $sdc {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

read_or_fail $spef {
  read_spef $spef
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# Clock gates, antenna diodes and cells without timing views are left out
# of every walk.
proc master_class {master} {
  global partition
  set name [$master getName]
  set type [$master getType]
  if {$name eq $partition} {
    return partition
  }
  if {[string match BLOCK* $type]} {
    return macro
  }
  if {[string match PAD* $type]} {
    return pad
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  set drives 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      set drives 1
    }
  }
  if {$cell eq "" || !$drives} {
    return physical
  }
  if {[get_property $cell is_clock_gate]} {
    return clock_gate
  }
  if {[get_property $cell is_sequential]} {
    return register
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return repeater
  }
  return logic
}

proc clean_name {name} {
  regsub {\$_.*$} [string map {\\ {}} $name] {} name
  return $name
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

array set class_of_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists class_of_master($master_name)]} {
    set class_of_master($master_name) [master_class $master]
  }
  set inst_name [$inst getName]
  set class($inst_name) $class_of_master($master_name)
  set clean($inst_name) [clean_name $inst_name]
  set inputs($inst_name)  {}
  set outputs($inst_name) {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set net_name [$net getName]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver($net_name) [list $inst_name $pin]
      lappend outputs($inst_name) $net_name
    } else {
      lappend loads($net_name) [list $inst_name $pin]
      lappend inputs($inst_name) [list $pin $net_name]
    }
  }
}

# Ports sit on pad pins, so a pad's core output is named after its port.
proc port_of_pad {inst_name} {
  global block
  set net [[[$block findInst $inst_name] findITerm pad] getNet]
  if {$net ne "NULL" && $net ne ""} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
  }
  return $inst_name
}

# ----------------------------------------------------------------------------
# Bits
# ----------------------------------------------------------------------------

# A bit takes in every net that repeaters carry it on. Nets without a
# driver are the pads' own.
proc is_repeater_output {net_name} {
  global driver class
  return [expr {[info exists driver($net_name)] && $class([lindex $driver($net_name) 0]) eq "repeater"}]
}

foreach net_name $signal_nets {
  if {![info exists driver($net_name)] || [is_repeater_output $net_name]} {
    continue
  }
  set tree      [list $net_name]
  set repeaters 0
  for {set i 0} {$i < [llength $tree]} {incr i} {
    set current [lindex $tree $i]
    if {![info exists loads($current)]} {
      continue
    }
    foreach load $loads($current) {
      set inst_name [lindex $load 0]
      if {$class($inst_name) ne "repeater"} {
        continue
      }
      incr repeaters
      foreach next $outputs($inst_name) {
        if {[info exists wire_um($next)]} {
          lappend tree $next
        }
      }
    }
  }
  set bit_nets($net_name)      $tree
  set bit_repeaters($net_name) $repeaters
  set length 0.0
  foreach member $tree {
    set length [expr {$length + $wire_um($member)}]
  }
  set bit_um($net_name) $length
}

# A bit is named after the register, pin or port that drives it, because
# synthesis and repair rename most nets. A net that logic drives keeps its
# own name where it has one. Otherwise, where at least half of its loads
# are data inputs of registers, it is named after the first of them. The
# rest are select, enable and reset fanouts of logic, which are not buses.
proc bit_name {net_name} {
  global driver class clean bit_nets loads
  lassign $driver($net_name) inst_name pin
  switch $class($inst_name) {
    register {
      return [list bus $clean($inst_name)]
    }
    macro - partition {
      return [list bus "$clean($inst_name)/$pin"]
    }
    pad {
      return [list bus [port_of_pad $inst_name]]
    }
  }
  if {![regexp {^(.*\.)?(_\d+_|net\d+)$} $net_name]} {
    return [list bus [string map {\\ {}} $net_name]]
  }
  set receivers {}
  set count 0
  foreach member $bit_nets($net_name) {
    foreach load [expr {[info exists loads($member)] ? $loads($member) : {}}] {
      lassign $load load_name load_pin
      if {$class($load_name) in {repeater physical}} {
        continue
      }
      incr count
      if {$class($load_name) eq "register" && $load_pin eq "D"} {
        lappend receivers $clean($load_name)
      }
    }
  }
  if {[llength $receivers] > 0 && 2 * [llength $receivers] >= $count} {
    return [list bus "to [lindex [lsort -dictionary $receivers] 0]"]
  }
  return [list fanout "fanout of $clean($inst_name)"]
}

foreach net_name [array names bit_um] {
  lassign [bit_name $net_name] kind name
  if {[regexp {^(.*?)((\[\d+\])+)$} $name -> bus index]} {
    set name $bus
  }
  lappend group_bits($name) $net_name
  set group_kind($name) $kind
  set group_of($net_name) $name
}

# ----------------------------------------------------------------------------
# Stations along the planned buses
# ----------------------------------------------------------------------------

set max_stations 3

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# forward walk, one stage per register passed
proc walk_forward {sources branches} {
  global class clean outputs loads driver max_stations forward_depth
  array unset forward_depth
  set frontier {}
  foreach inst_name [array names class] {
    if {$class($inst_name) eq "register" && [matches $clean($inst_name) $sources]} {
      lappend frontier {*}$outputs($inst_name)
    } elseif {$class($inst_name) eq "partition"} {
      foreach net_name $outputs($inst_name) {
        if {[matches "$clean($inst_name)/[lindex $driver($net_name) 1]" $sources]} {
          lappend frontier $net_name
        }
      }
    }
  }
  if {[llength $frontier] == 0} {
    return {}
  }
  set reached {}
  for {set depth 0} {$depth <= $max_stations && [llength $frontier] > 0} {incr depth} {
    set next {}
    for {set i 0} {$i < [llength $frontier]} {incr i} {
      set net_name [lindex $frontier $i]
      if {[info exists forward_depth($net_name)]} {
        continue
      }
      set forward_depth($net_name) $depth
      if {![info exists loads($net_name)]} {
        continue
      }
      foreach load $loads($net_name) {
        lassign $load inst_name pin
        switch $class($inst_name) {
          repeater - logic {
            lappend frontier {*}$outputs($inst_name)
          }
          register {
            if {$pin ne "D"} {
              continue
            }
            set branch [branch_of $clean($inst_name) $branches]
            if {$branch ne ""} {
              if {![dict exists $reached $branch] || [dict get $reached $branch] > $depth} {
                dict set reached $branch $depth
              }
            } else {
              lappend next {*}$outputs($inst_name)
            }
          }
          partition - macro - pad {
            set branch [branch_of "$clean($inst_name)/$pin" $branches]
            if {$branch ne "" && ![dict exists $reached $branch]} {
              dict set reached $branch $depth
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $reached
}

proc branch_of {name branches} {
  dict for {branch patterns} $branches {
    if {[matches $name $patterns]} {
      return $branch
    }
  }
  return ""
}

# backward walk from one branch's destinations
proc walk_backward {sources patterns stations} {
  global class clean inputs driver backward_depth
  array unset backward_depth
  set frontier {}
  foreach inst_name [array names class] {
    if {$class($inst_name) eq "register" && [matches $clean($inst_name) $patterns]} {
      foreach input $inputs($inst_name) {
        if {[lindex $input 0] eq "D"} {
          lappend frontier [lindex $input 1]
        }
      }
    } elseif {$class($inst_name) in {partition macro pad}} {
      foreach input $inputs($inst_name) {
        if {[matches "$clean($inst_name)/[lindex $input 0]" $patterns]} {
          lappend frontier [lindex $input 1]
        }
      }
    }
  }
  for {set depth 0} {$depth <= $stations && [llength $frontier] > 0} {incr depth} {
    set next {}
    for {set i 0} {$i < [llength $frontier]} {incr i} {
      set net_name [lindex $frontier $i]
      if {[info exists backward_depth($net_name)]} {
        continue
      }
      set backward_depth($net_name) $depth
      if {![info exists driver($net_name)]} {
        continue
      }
      set inst_name [lindex $driver($net_name) 0]
      switch $class($inst_name) {
        repeater - logic {
          foreach input $inputs($inst_name) {
            lappend frontier [lindex $input 1]
          }
        }
        register {
          if {![matches $clean($inst_name) $sources]} {
            foreach input $inputs($inst_name) {
              if {[lindex $input 0] eq "D"} {
                lappend next [lindex $input 1]
              }
            }
          }
        }
      }
    }
    set frontier $next
  }
}

# ----------------------------------------------------------------------------
# Worst setup slack through a set of nets
# ----------------------------------------------------------------------------

proc worst_slack {net_names {launchers {}}} {
  if {[llength $net_names] == 0} {
    return ""
  }
  set nets {}
  foreach net_name $net_names {
    set net [sta::find_net $net_name]
    if {$net eq "" || $net eq "NULL"} {
      fail "the timer has no net $net_name"
    }
    lappend nets $net
  }
  set from {}
  foreach inst_name $launchers {
    lappend from [sta::find_instance $inst_name]
  }
  if {[llength $from] > 0} {
    set paths [find_timing_paths -from $from -through $nets -path_delay max -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -through $nets -path_delay max -group_path_count 1 -sort_by_slack]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "cannot read the slack '$slack' of a path through [lindex $net_names 0]"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# station counts by branch
proc stations_text {measured} {
  if {[llength [lsort -unique [dict values $measured]]] == 1} {
    return [lindex [dict values $measured] 0]
  }
  set parts {}
  dict for {branch stations} $measured {
    lappend parts "$stations ($branch)"
  }
  return [join $parts {, }]
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return untimed
  }
  return [format %.3f $slack]
}

# ----------------------------------------------------------------------------
# Planned buses on the layout
# ----------------------------------------------------------------------------

set plan_rows {}
foreach bus $planned_buses {
  set name     [dict get $bus name]
  set sources  [dict get $bus from]
  set branches [dict get $bus to]

  # stations and nets of each branch, where a net lies on the bus when its
  # depths from both ends add up to the branch's stations
  set reached [walk_forward $sources $branches]
  if {[dict size $reached] == 0} {
    fail "no source of '$name' matches [join $sources {, }] or none reaches its destinations"
  }
  set measured {}
  set on_bus {}
  dict for {branch patterns} $branches {
    if {![dict exists $reached $branch]} {
      fail "'$name' reaches no register of its branch '$branch' within $max_stations stations"
    }
    set stations [dict get $reached $branch]
    lappend measured $branch $stations
    walk_backward $sources $patterns $stations
    foreach net_name [array names backward_depth] {
      if {[info exists forward_depth($net_name)]
          && $forward_depth($net_name) + $backward_depth($net_name) == $stations
          && [info exists bit_um($net_name)]} {
        lappend on_bus $net_name
        lappend branches_of($net_name) [list $name $branch $stations]
      }
    }
  }
  set on_bus [lsort -unique $on_bus]
  foreach net_name $on_bus {
    lappend plan_of($net_name) $name
  }

  # Select and enable fanouts inside the units are left out of its figures,
  # and its slack is that of the paths that its own registers launch.
  set longest 0.0
  set nets {}
  set launchers {}
  foreach net_name $on_bus {
    if {$group_kind($group_of($net_name)) ne "bus"} {
      continue
    }
    set longest [expr {max($longest, $bit_um($net_name))}]
    lappend nets {*}$bit_nets($net_name)
    set inst_name [lindex $driver($net_name) 0]
    if {$class($inst_name) in {register partition}} {
      lappend launchers $inst_name
    }
  }
  set plan_index($name) [llength $plan_rows]
  lappend plan_rows [dict create name $name width [dict get $bus width] \
    planned [dict get $bus stations] measured [stations_text $measured] longest $longest \
    slack [worst_slack $nets [lsort -unique $launchers]] groups {}]
}

# ----------------------------------------------------------------------------
# Buses over the long-wire limit
# ----------------------------------------------------------------------------

set long_wire     600.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

set rows {}
foreach name [lsort [array names group_bits]] {
  set bits $group_bits($name)
  set longest 0.0
  foreach net_name $bits {
    set longest [expr {max($longest, $bit_um($net_name))}]
  }
  if {$longest <= $long_wire} {
    continue
  }

  # lengths, repeaters and layers
  set total 0.0
  set repeaters 0
  set nets {}
  set by_layer {}
  set votes {}
  foreach net_name $bits {
    set total [expr {$total + $bit_um($net_name)}]
    incr repeaters $bit_repeaters($net_name)
    foreach member $bit_nets($net_name) {
      lappend nets $member
      dict for {layer length} $layers($member) {
        if {[dict exists $by_layer $layer]} {
          set length [expr {$length + [dict get $by_layer $layer]}]
        }
        dict set by_layer $layer $length
      }
    }
    if {$bit_um($net_name) > $long_wire && [info exists plan_of($net_name)]} {
      foreach plan $plan_of($net_name) {
        dict incr votes $plan
      }
    }
  }

  # A bus belongs to the planned bus that most of its long bits lie on. A
  # single net that no planned bus holds is listed apart from the buses.
  set plan ""
  set best 0
  if {$group_kind($name) eq "bus"} {
    dict for {candidate count} $votes {
      if {$count > $best} {
        set plan $candidate
        set best $count
      }
    }
  }
  set kind $group_kind($name)
  if {$kind eq "bus" && [llength $bits] == 1 && $plan eq ""} {
    set kind net
  }

  # layer shares
  set shares {}
  foreach layer $signal_layers {
    set length [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0.0}]
    lappend shares [expr {$total > 0 ? 100.0 * $length / $total : 0.0}]
  }
  set other 0.0
  dict for {layer length} $by_layer {
    if {$layer ni $signal_layers} {
      set other [expr {$other + $length}]
    }
  }
  if {$other > 0} {
    puts "bus plan: $name has [format %.1f $other] um outside [lindex $signal_layers 0] to [lindex $signal_layers end]"
  }

  # stations of the branches that the long bits lie on
  set stations 0
  if {$plan ne ""} {
    set plan_row [lindex $plan_rows $plan_index($plan)]
    dict lappend plan_row groups $name
    lset plan_rows $plan_index($plan) $plan_row
    set measured {}
    foreach net_name $bits {
      if {$bit_um($net_name) <= $long_wire || ![info exists branches_of($net_name)]} {
        continue
      }
      foreach entry $branches_of($net_name) {
        lassign $entry bus_name branch count
        if {$bus_name eq $plan} {
          dict set measured $branch $count
        }
      }
    }
    set stations [stations_text $measured]
  }

  set order [expr {$plan eq "" ? [llength $plan_rows] : $plan_index($plan)}]
  lappend rows [dict create name $name kind $kind order $order width [llength $bits] \
    longest $longest mean [expr {$total / [llength $bits]}] shares $shares \
    stations $stations repeaters $repeaters slack [worst_slack $nets] plan $plan]
}

# planned buses first
proc by_order {first second} {
  return [expr {[dict get $first order] - [dict get $second order]}]
}
set rows [lsort -command by_order $rows]

# ----------------------------------------------------------------------------
# Parasitics of the listed buses
# ----------------------------------------------------------------------------

# Only drivers without a load may lack parasitics, as on the SRAM outputs
# that the design leaves open.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

foreach row $rows {
  foreach net_name $group_bits([dict get $row name]) {
    foreach member $bit_nets($net_name) {
      set listed_net($member) [dict get $row name]
    }
  }
}
set unannotated 0
foreach line [split $annotation "\n"] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    fail "cannot read the annotation line '$pin_name'"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }

  # An open output, such as a spare cell's, gives an empty net object, and
  # the timer stops with STA-2200 on its name rather than returning nothing.
  if {[catch {get_full_name $net} net_name]} {
    if {![string match *STA-2200* $net_name]} {
      fail "cannot read the net of '$pin_name': $net_name"
    }
    continue
  }
  if {[info exists listed_net($net_name)]} {
    puts "bus plan: $net_name of $listed_net($net_name) has no parasitics"
    incr unannotated
  }
}
if {$unannotated > 0} {
  fail "$unannotated nets of the listed buses have no parasitics in $spef"
}
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> drivers]} {
  fail "cannot read the count of drivers without parasitics"
}
puts "bus plan: $drivers drivers without parasitics, none on a listed bus"

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# simple tables, numbers to the right
proc write_table {stream header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule [join $rule "  "]
  puts $stream $rule
  puts $stream [table_line $header $widths]
  puts $stream $rule
  foreach row $rows {
    puts $stream [table_line $row $widths]
  }
  puts $stream $rule
}

proc table_line {cells widths} {
  set line {}
  set i 0
  foreach cell $cells {
    set width [lindex $widths $i]
    if {$i == 0 || ![regexp {^[-0-9.]+$} $cell]} {
      lappend line [format "%-*s" $width $cell]
    } else {
      lappend line [format "%*s" $width $cell]
    }
    incr i
  }
  return [string trimright [join $line "  "]]
}

set counts {bus 0 net 0 fanout 0}
foreach row $rows {
  dict incr counts [dict get $row kind]
}

# TSV of every group
set tsv [open $out_dir/bus_plan.tsv w]
puts $tsv [join [list bus kind width longest_um mean_um {*}[lmap layer $signal_layers {string tolower ${layer}_pct}] \
  stations buffers worst_slack_ns planned_bus] \t]
set bus_lines {}
foreach row $rows {
  set shares [lmap share [dict get $row shares] {format %.1f $share}]
  set cells [list [dict get $row name] [dict get $row width] [format %.0f [dict get $row longest]] \
    [format %.0f [dict get $row mean]] {*}$shares [dict get $row stations] [dict get $row repeaters] \
    [slack_text [dict get $row slack]] [dict get $row plan]]
  puts $tsv [join [linsert $cells 1 [dict get $row kind]] \t]
  if {[dict get $row kind] eq "bus"} {
    lappend bus_lines [lreplace $cells 0 0 "``[dict get $row name]``"]
  }
}
close $tsv

set plan_lines {}
foreach row $plan_rows {
  set found [expr {[llength [dict get $row groups]] > 0 ? "yes" : "no"}]
  lappend plan_lines [list [dict get $row name] [dict get $row width] [dict get $row planned] \
    [dict get $row measured] [format %.0f [dict get $row longest]] $found [slack_text [dict get $row slack]]]
}

# tables of the buses and the planned buses
set table [open $out_dir/bus_plan.rst w]
puts $table ".. Written by scripts/bus_plan.tcl from $database and $spef."
puts $table ""
write_table $table [list Bus Width "Longest (um)" "Mean (um)" {*}[lmap layer $signal_layers {string map {Metal M} "$layer %"}] \
  Stations Buffers "Slack (ns)" "Planned bus"] $bus_lines
puts $table ""
puts $table [format "Besides these buses, %d single nets and %d fanouts of select, enable and reset logic run over %.0f um. They are listed in ``bus_plan.tsv``." \
  [dict get $counts net] [dict get $counts fanout] $long_wire]
puts $table ""
write_table $table [list "Planned bus" Width Planned Measured "Longest (um)" "Over 600 um" "Slack (ns)"] $plan_lines
close $table

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# planned buses that differ
foreach row $plan_rows {
  set name [dict get $row name]
  if {[llength [dict get $row groups]] == 0} {
    puts [format "bus plan: planned bus '%s' is not among the buses over %.0f um (longest bit %.0f um)" \
      $name $long_wire [dict get $row longest]]
  }
  if {[dict get $row measured] ne [dict get $row planned]} {
    puts "bus plan: planned bus '$name' has [dict get $row measured] stations where [dict get $row planned] was planned"
  }
}

# worst slack and verdict
set negative {}
set worst ""
set worst_name ""
foreach row [concat $rows $plan_rows] {
  set slack [dict get $row slack]
  if {$slack eq ""} {
    continue
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_name [dict get $row name]
  }
  if {$slack < 0} {
    lappend negative [dict get $row name]
  }
}
set summary [format "%d buses, %d single nets and %d fanouts over %.0f um, worst slack %s ns on %s" \
  [dict get $counts bus] [dict get $counts net] [dict get $counts fanout] $long_wire [slack_text $worst] $worst_name]
set negative [lsort -unique $negative]
if {[llength $negative] > 5} {
  set negative [concat [lrange $negative 0 4] "and [expr {[llength $negative] - 5}] more"]
}
if {[llength $negative] > 0} {
  fail "$summary, negative slack on [join $negative {, }]"
}
puts "PASS bus plan: $summary"
exit 0
