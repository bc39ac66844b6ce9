# ============================================================================
# bad_layouts.tcl : late clock tree or a stray SRAM register
# ============================================================================

# BAD_LAYOUT late_clock writes the top's final database with 2 ns of delay
# cells at the output of the pad that takes clk, stray_register its placed
# DEF with a read register of preload image B moved 500 um off its macro.
# Both go to WORK_DIR.

set work $::env(WORK_DIR)
set ::env(DESIGN) iloilo

switch $::env(BAD_LAYOUT) {
  late_clock {
    set checkpoint build/iloilo/8_final.odb
    source flow/common/load.tcl
    set block [ord::get_db_block]

    # Clock pad, from the port that clk is defined on
    set port [lindex [get_property [get_clocks clk] sources] 0]
    set pad NULL
    foreach iterm [[[$block findBTerm [get_property $port name]] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad"} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq "NULL"} {
      error "bad_layouts: no pad on the port of clk"
    }
    set clock_net [[$pad findITerm p2c] getNet]
    for {set count 0} {$count < 8} {incr count} {
      set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [$clock_net getName] -buffer_name late_clock]
      set clock_net [[[sta::sta_to_db_inst $cell] findITerm X] getNet]
    }
    write_db $work/late_clock.odb
  }
  stray_register {
    read_db build/iloilo/5_place.odb
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
      if {[string match {u_preload_store.g_image\\\[1\\\].u_image.read_data*} [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    if {![llength $names]} {
      error "bad_layouts: no read register of image B"
    }
    set register [$block findInst [lindex [lsort -dictionary $names] 0]]
    puts "bad_layouts: [$register getName] moved"
    lassign [$register getLocation] x y
    $register setLocation $x [expr {$y + 500 * [$block getDbUnitsPerMicron]}]
    write_def $work/stray_register.def
  }
  default {
    error "bad_layouts: unknown case $::env(BAD_LAYOUT)"
  }
}
