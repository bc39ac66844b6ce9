# ============================================================================
# finish.tcl : fillers and final views of the ECO 4 top
# ============================================================================

set ::clock_tree_built 1
set eco_dir    $::env(ECO_DIR)
set checkpoint $eco_dir/7_route.odb
source flow/common/load.tcl
set_propagated_clock [all_clocks]
set build_dir $eco_dir

set block [ord::get_db_block]
set db    [ord::get_db]

# New fillers are named after the ECO, so that they never meet the names
# that an earlier ECO gave its own.
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco4"}]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# The start's fillers come back with their names wherever no new cell
# stands, and the remaining gaps get new ones.
set rows [dict create]
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}

set restored 0
set dropped 0
set filler_file [open $eco_dir/eco_fillers.txt]
foreach line [split [read $filler_file] "\n"] {
  if {$line eq ""} continue
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $filler_file

# Plain fillers only: the kit's decap cells break rule M1.b.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement -prefix ${prefix}_FILLER_ $filler_cells
global_connect
check_placement -verbose
set added 0
foreach inst [$block getInsts] {
  if {[string match ${prefix}_FILLER_* [$inst getName]]} {
    incr added
  }
}
puts "finish: $restored fillers restored, $dropped under new cells, $added new"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $build_dir/8_final.odb
write_def $build_dir/8_final.def

set physical_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend physical_cells [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $build_dir/8_final.v

# A port of the top sits on its pad's bond pin with no wire of its own,
# which extraction takes for an open net, so such faults only warn here.
extract_parasitics -allow_connection_faults -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/8_final.spef

set summary [open $build_dir/reports/8_fillers.rpt w]
puts $summary [format "%-24s %8d" fillers_restored $restored]
puts $summary [format "%-24s %8d" fillers_under_new_cells $dropped]
puts $summary [format "%-24s %8d" fillers_new $added]
puts $summary [format "%-24s %8d" instances [llength [$block getInsts]]]
close $summary
