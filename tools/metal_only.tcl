# ============================================================================
# metal_only.tcl : laypnr routing options of a metal-only ECO
# ============================================================================

# laypnr's detailed_route cures antenna violations at its end with diodes
# and repeaters unless told otherwise. A metal-only ECO may add no cell, so
# the cure uses metal bridges alone.
set metal_only_route_options {-bridge_antennas}
