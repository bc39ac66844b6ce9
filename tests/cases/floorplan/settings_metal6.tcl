# ============================================================================
# settings_metal6.tcl : layer settings that let signals onto Metal6
# ============================================================================

set min_signal_layer  Metal2
set max_signal_layer  Metal6
set supply_layers     {TopMetal1 TopMetal2}
