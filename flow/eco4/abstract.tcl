# ============================================================================
# abstract.tcl : abstract LEF of the ECO 4 die
# ============================================================================

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/8_final.odb

# Every used layer is blocked over the die, as for the release top.
write_abstract_lef -bloat_occupied_layers $eco_dir/iloilo.lef
