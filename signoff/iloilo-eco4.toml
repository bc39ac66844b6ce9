# Iloilo-EQ chip top, release 2.1: metal-only ECO 4 on release 2.0's routed top
include = "signoff/iloilo.limits.toml"
design = "designs/iloilo-eco4.json"

[vars]
stage = "8_final"              # the partition's final database

# The RTL and bench are ECO 4's patched copies (eco4.mk), and equiv compares
# the layout with their synthesis.
[files]
synth = "build/iloilo-eco4/1_synth.v"
def = "build/iloilo-eco4/8_final.def"
gds = "build/iloilo-eco4/8_final.gds"

# Only metal changes: every cell, filler and base layer of release 2.0 stays.
[frozen]
start = "build/iloilo/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a metal-only change: spare cells of release 2.0 are connected in place of their ties and no cell is added, removed or moved"

# The ECO's own targets, from the estimate that the stage writes before its
# edit (build/iloilo-eco4/reports/eco_estimate.rpt), and release 2.0's
# workload power (run 019)
[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 234
[[goal]]
figure = "power_mw"
max = 32.35

# The kit's extra rules run on one core each and took 90 of the 92 minutes of
# the top's DRC in run 007, where they found nothing. They are left out as at
# a release, which leaves them out for any design of over 10,000 cells.
[decks]
extra_rules = false

# Kit views with the pads added
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# Pad views by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iloilo-eco4_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/iloilo_shift.sdc"]

# SRAMs with the kit's views, and the hardened partition
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
[[macro]]
name = "training"
lef = "build/training/training.lef"
gds = "build/training/$stage.gds"
lib = { slow = "build/training/views_modes/training_slow.lib", typical = "build/training/views_modes/training_typ.lib", fast = "build/training/views_modes/training_fast.lib" }
report = "build/signoff-training/report.json"

# Port budgets that the specification leaves free: the tester's timing in
# shift mode, and the unread scan outputs in functional mode
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]
[[timing.port]]
name = ["smp_data*", "smp_sync", "smp_valid", "spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_ns = [1.0, 16.0]
[[timing.port]]
name = ["fec_*", "spi_miso", "sts_lock", "sts_irq"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# Output pads
[[timing.macro_pin]]
name = ["u_pad_fec_clk/pad", "u_pad_fec_seg_sync/pad", "u_pad_fec_field_sync/pad", "u_pad_fec_valid/pad",
        "g_pad_fec_decision*/pad", "g_pad_fec_soft*/pad", "u_pad_spi_miso/pad", "u_pad_sts_lock/pad",
        "u_pad_sts_irq/pad", "g_pad_scan_out*/pad"]
reason = "the output pads' own Liberty limit of about 2.1 pF lies below the 10 pF board load that each pad drives; their tables reach it"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "u_clock_reset.armed", "u_clock_reset.u_core_reset.second_stage"]
to = ["u_spi_target.*"]
modes = ["func"]
reason = "the SPI shift logic and its word registers take these resets while spi_sclk is stopped; after rst_n the port stays in reset until spi_cs_n has been seen high for 3 core cycles, and the shift logic is released only by spi_cs_n falling, 28 ns before the first rising edge"
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain"
[[crossing]]
scheme = "reset"
from = ["u_register_file.sample_reset"]
reason = "the sample port's register reset, asserted asynchronously and released through the reset synchronizer in smp_clk"

# Sample input into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_port.held_toggle*"]
reason = "toggles once for each sample captured in smp_clk"
[[crossing]]
scheme = "qualified"
from = ["u_sample_port.held_data*", "u_sample_port.held_sync*", "u_sample_port.held_valid*"]
reason = "held with the sample toggle and read only after its synchronized edge"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
reason = "chip select enters clk through a synchronizer that arms the port after rst_n"
[[crossing]]
scheme = "synchroniser"
from = ["u_spi_target.word_toggle*", "u_spi_target.frame_started*"]
reason = "toggles once for each completed word, and marks the start of a frame"
[[crossing]]
scheme = "qualified"
from = ["u_spi_target.word_held*", "u_spi_target.word_long*"]
reason = "held with the word toggle and read only after its synchronized edge"
[[crossing]]
scheme = "other"
from = ["u_register_file.read_data*"]
reason = "the read data register is loaded within 8 core cycles after a frame ends and stays still until the next frame shifts it out"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after a first placement"

# The ECO's checks fail when one of its RTL patches is left out. The scan
# output gates are made in the layout alone, so no RTL patch holds them.
[[fault]]
patch = "tests/cases/faults/eco4_without_ff_load_sync_hold.patch"
build = "make eco4-sources"
fails = "bench"
[[fault]]
patch = "tests/cases/faults/eco4_without_held_slot_sum.patch"
build = "make eco4-sources"
fails = "bench"
[[fault]]
patch = "tests/cases/faults/eco4_without_window_load_lock_loss.patch"
build = "make eco4-sources"
fails = "bench"
[[fault]]
patch = "tests/cases/faults/eco4_without_id_2_1.patch"
build = "make eco4-sources"
fails = "bench"
