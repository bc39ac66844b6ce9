# ============================================================================
# bad_layouts.tcl : late clock tree or a stray SRAM register
# ============================================================================

# BAD_LAYOUT late_clock writes the top's final database with 2 ns of delay
# cells at the clock pad's output, stray_register its placed DEF with a
# read register of preload image B moved 500 um off its macro. Both go to
# WORK_DIR.

set work $::env(WORK_DIR)
set ::env(DESIGN) iloilo

switch $::env(BAD_LAYOUT) {
  late_clock {
    set checkpoint build/iloilo/8_final.odb
    source flow/common/load.tcl
    set block [ord::get_db_block]
    set clock_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
    for {set count 0} {$count < 8} {incr count} {
      set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [$clock_net getName] -buffer_name late_clock]
      set clock_net [[[sta::sta_to_db_inst $cell] findITerm X] getNet]
    }
    write_db $work/late_clock.odb
  }
  stray_register {
    read_db build/iloilo/5_place.odb
    set block [ord::get_db_block]
    set register [$block findInst {u_preload_store.g_image\[1\].u_image.read_data\[0\]$_DFF_P_}]
    if {$register eq "NULL"} {
      error "bad_layouts: image B's read register 0 not found"
    }
    lassign [$register getLocation] x y
    $register setLocation $x [expr {$y + 500 * [$block getDbUnitsPerMicron]}]
    write_def $work/stray_register.def
  }
  default {
    error "bad_layouts: unknown case $::env(BAD_LAYOUT)"
  }
}
