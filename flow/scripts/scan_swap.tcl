# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================

source flow/scripts/scan_common.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [lindex [scan_port_net $block scan_en] 1]

# The twin keeps the instance name, so registers still pair with the RTL.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $master -> q_only size]} continue
  set twin [$db findMaster sg13g2_sdfrbp${q_only}_$size]

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped for their scan twins"
