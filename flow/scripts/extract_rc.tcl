# ============================================================================
# extract_rc.tcl : routed layout's SPEF at maximum, nominal and minimum RC
# ============================================================================

set layout $::env(LAYOUT)
set rc_dir $::env(RC_DIR)
file mkdir $rc_dir

read_db $layout
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------

# The stage scripts keep each via at the resistance per cut of the
# technology LEF, as sign-off extracts it, and the database carries it here.
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts [format "via resistance  %-8s %6.2f ohm per cut" [$layer getName] [$layer getResistance]]
  }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# A top's port sits on its pad's bond pin with no wire of its own, which
# extraction takes for an open net, so faults only warn where pads stand.
set has_pads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    set has_pads 1
    break
  }
}
set fault_option [expr {$has_pads ? "-allow_connection_faults" : ""}]

# The kit's rules file has a single model, and sign-off gets both RC
# extremes from it by scaling every capacitance.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules {*}$fault_option

# ----------------------------------------------------------------------------
# SPEF at each RC corner
# ----------------------------------------------------------------------------

write_spef $rc_dir/nom.spef

# Capacitance goes to 1.12 and 0.88 times nominal through the SPEF's unit,
# as sign-off writes its own files. Resistance stays nominal in both. The
# maximum file is written last, since make takes it for the whole set.
set source_file [open $rc_dir/nom.spef]
set nominal [read $source_file]
close $source_file
if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
  puts "Error: $rc_dir/nom.spef has no capacitance unit of 1 PF"
  exit 1
}
foreach {rc scale} {min 0.88 max 1.12} {
  set target_file [open $rc_dir/$rc.spef w]
  puts -nonewline $target_file [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
  close $target_file
}
puts "extract_rc: [$block getName] at min, nom and max RC in $rc_dir"
