# ============================================================================
# settings.tcl : kit views and layers shared by both levels
# ============================================================================

set design    $::env(DESIGN)
set build_dir build/$design
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set sram_macros {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Standard cells come from the flow's platform folder, as sign-off reads
# them. SRAMs and pads come from the kit: the platform's SRAM Liberty gives
# the read data pins a load limit in farads where its unit is the picofarad,
# and the platform's pad LEF lacks the corner site that the pad ring needs.
set tech_lef   $platform/lef/sg13g2_tech.lef
set cell_lefs  [list $platform/lef/sg13g2_stdcell.lef $kit/sg13g2_io/lef/sg13g2_io.lef]
foreach macro $sram_macros {
  lappend cell_lefs $kit/sg13g2_sram/lef/$macro.lef
}

# The SRAM views of the fast corner are characterised at -55 C, the only
# fast corner that the kit ships for them.
set corners {slow fast}
set corner_suffix(slow)  {slow_1p08V_125C      slow_1p08V_3p0V_125C  slow_1p08V_125C}
set corner_suffix(fast)  {fast_1p32V_m40C      fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
set corner_suffix(typ)   {typ_1p20V_25C        typ_1p2V_3p3V_25C     typ_1p20V_25C}

proc corner_liberty {corner} {
  global platform kit sram_macros corner_suffix
  lassign $corner_suffix($corner) cells pads memories
  set files [list $platform/lib/sg13g2_stdcell_$cells.lib $platform/lib/sg13g2_io_$pads.lib]
  foreach macro $sram_macros {
    lappend files $kit/sg13g2_sram/lib/${macro}_$memories.lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------

set partition       training
set partition_dir   build/$partition

# The partition's Liberty at each corner's RC, with the arcs of both modes,
# so that the top's shift mode times scan_en and scan_in into it
set partition_views $partition_dir/views_modes

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set min_signal_layer  Metal2
set max_signal_layer  Metal5
set supply_layers     {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Wire and via RC
# ----------------------------------------------------------------------------

# The platform's setRC.tcl sets every via to a tenth of its resistance per
# cut in the technology LEF, and sign-off extracts with the LEF's value. The
# cut layers of the database are therefore read before the file is sourced
# and set back after it, so that the stage writes them unchanged.
proc set_platform_rc {} {
  global platform
  set tech [ord::get_db_tech]
  set cut_ohms {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      dict set cut_ohms [$layer getName] [$layer getResistance]
    }
  }

  source $platform/setRC.tcl

  dict for {name ohms} $cut_ohms {
    set_layer_rc -via $name -resistance [sta::resistance_sta_ui $ohms]
    puts [format "via resistance  %-8s %6.2f ohm per cut" $name $ohms]
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Pads never serve as buffers, and clock gates and bus keepers stand only
# where the RTL puts them.
set dont_use_cells  {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set scan_out_buffer sg13g2_buf_2

# ----------------------------------------------------------------------------
# Design scripts
# ----------------------------------------------------------------------------

# A trial may point at another folder of floorplan and grid scripts.
set design_scripts flow/$design
if {[info exists ::env(DESIGN_SCRIPTS)]} {
  set design_scripts $::env(DESIGN_SCRIPTS)/$design
}
set floorplan_script $design_scripts/floorplan.tcl
set pdn_script       $design_scripts/pdn.tcl
