# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads  $::env(THREADS)

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first because they set the time unit, and the
# SRAM views come last. Standard cells are the platform's, as in layout and
# sign-off, and SRAMs the kit's, whose load limits carry the right unit.
read_liberty -dont_use {sg13g2_IOPad*} \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {512x16 512x32 512x64 64x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

# Input pads would otherwise serve as buffers.
set_dont_use {sg13g2_IOPad*}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and count, so that sign-off can pair
# every register of the netlist with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy is kept only to name the cells by unit. Logic is still
# optimised across the borders.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)
link_design $top

# Pads have no readers in the netlist when their unit is still empty or is
# stitched later (scan), so keep every one.
set pads [get_cells -quiet {u_pad_* g_pad_*}]
if {[llength $pads]} {
  set_dont_touch $pads
}

# Kept modules are joined by a slash here, while the flat netlist and the
# layout join them by a dot, so pin names in the constraints are rewritten
# for synthesis.
set source_file [open $::env(SYNTH_SDC)]
set constraints [read $source_file]
close $source_file
set synth_sdc $out_dir/1_synth.sdc
set target_file [open $synth_sdc w]
foreach line [split $constraints "\n"] {
  while {[regexp {get_pins ([^\]]*)\.} $line]} {
    regsub {(get_pins [^\]]*)\.} $line {\1/} line
  }
  puts $target_file $line
}
close $target_file
read_sdc -read_dir /opt/signoff $synth_sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results
report_estimate -path_count 10 > $out_dir/reports/1_synth_estimate.rpt
report_cell_usage > $out_dir/reports/1_synth_modules.rpt
write_netlist -flat -paths $out_dir/1_synth.v
