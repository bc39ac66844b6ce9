# ============================================================================
# dc_current.tcl : supply pad straps and their grid currents
# ============================================================================

set database   [expr {[info exists env(DATABASE)] ? $env(DATABASE) : "build/iloilo/8_final.odb"}]
set out_dir    $env(OUT_DIR)
set core_nets  {VDD VSS}

if {![file readable $database]} {
  puts "FAIL dc_current: $database is missing"
  exit 1
}
file mkdir $out_dir
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Straps and via arrays of each core supply pad
# ----------------------------------------------------------------------------

# A strap piece or via belongs to the pad whose width it lies in, on the
# pad's half of the die. Each line gives one piece or via array in microns.
set table [open $out_dir/straps.tsv w]
puts $table "pad\tnet\tkind\tlayer\tcuts\tx0\ty0\tx1\ty1"

set core     [$block getCoreArea]
set die      [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set net_name [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set box [$pad getBBox]
  set upright [expr {[$box yMin] >= [$core yMax] || [$box yMax] <= [$core yMin]}]
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape getWireShapeType] ne "IOWIRE"} {
        continue
      }
      if {$upright} {
        set mine [expr {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
                        && ([$shape yMin] + [$shape yMax] - 2 * $middle_y) * ([$box yMin] - $middle_y) > 0}]
      } else {
        set mine [expr {[$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]
                        && ([$shape xMin] + [$shape xMax] - 2 * $middle_x) * ([$box xMin] - $middle_x) > 0}]
      }
      if {!$mine} {
        continue
      }
      set cuts 0
      if {[$shape isVia]} {
        foreach cut [[$shape getBlockVia] getBoxes] {
          if {[[$cut getTechLayer] getType] eq "CUT"} {
            incr cuts
            set layer [[$cut getTechLayer] getName]
          }
        }
        set kind via
      } else {
        set layer [[$shape getTechLayer] getName]
        set kind strap
      }
      puts $table [join [list [string map {\\ {}} [$pad getName]] $net_name $kind $layer $cuts \
        [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] \
        [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]] \t]
    }
  }
}
close $table

# ----------------------------------------------------------------------------
# Grid currents at the workload's power
# ----------------------------------------------------------------------------

# Only needed before sign-off has written its own segment currents. Each
# instance draws the power that the workload's table gives it, at the
# typical corner's 1.20 V, where sign-off takes power and drop. Pads are
# left out because their current stays in the pad ring.
if {![info exists env(POWER_TABLE)]} {
  exit 0
}
set supply 1.20

set watts [dict create]
set stream [open $env(POWER_TABLE)]
gets $stream header
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $stream

foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER   { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND  { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

set missing {}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
  } elseif {[[$inst getMaster] getType] in {CORE BLOCK}} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  puts "FAIL dc_current: the power table has no figure for [llength $missing] instances, first [lindex $missing 0]"
  exit 1
}

foreach net_name $core_nets {
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv \
    -enable_em -em_outfile $out_dir/$net_name.current.csv
}
