# ============================================================================
# scan_common.tcl : core-side nets of the scan ports
# ============================================================================

# At the top every port sits behind a pad, so the scan logic joins the net
# on the pad's core pin (p2c or c2p). A partition has no pads and uses the
# port's own net.
proc scan_port_net {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "pad"} continue
    set pad [$iterm getInst]
    foreach core_pin {p2c c2p} {
      set core_iterm [$pad findITerm $core_pin]
      if {$core_iterm ne "NULL"} {
        return [list $core_iterm [$core_iterm getNet] pad]
      }
    }
  }
  return [list [$block findBTerm $port] $net port]
}
