# Iloilo-EQ chip top: implementation settings
include = "signoff/iloilo.limits.toml"
design = "designs/iloilo.json"

[vars]
stage = "8_final"              # -D stage=5_place judges the placed database

[files]
synth = "build/iloilo/1_synth.v"
def = "build/iloilo/$stage.def"
gds = "build/iloilo/$stage.gds"

# Workload power of release 3.0: release 2.1's 31.63 mW (run 020) less 80%
# of the 0.218 mW that its coefficient write bus drew between loads (run
# 020, make power-figures; specification 18.6.3), at the same corner,
# workload and activity source
[[goal]]
figure = "power_mw"
max = 31.45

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
sdc = ["constraints/iloilo_func.sdc"]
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
# test_mode selects rst_n itself as the SPI reset in the test modes alone.
# Whether the analysis traces rst_n through that mux in functional mode
# follows the mux's synthesized gates; release 3.1's netlist shows it.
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

# Faults of release 3.0, each leaving out one of its changes
[[fault]]
patch = "tests/cases/faults/without_ff_load_sync_hold.patch"
fails = "bench"
[[fault]]
patch = "tests/cases/faults/without_window_load_lock_loss.patch"
fails = "bench"
[[fault]]
patch = "tests/cases/faults/without_id.patch"
fails = "bench"

# The RTL has no scan chains, so this fault bypasses the layout's gates at
# the scan outputs in the routed DEF, from which the final netlist is taken.
[[fault]]
name = "without_scan_out_hold"
build = "python3 tests/cases/faults/without_scan_out_hold.py build/iloilo/8_final.def"
fails = "gatesim:final/test=workload"
[[fault]]
patch = "tests/cases/faults/without_write_bus_hold.patch"
command = "make unit UNIT_BENCHES=feedback"
says = "write bus changed in"
# From release 3.1 no slot is held between a strobe and the launch of its
# decision, so the top cannot show a hold of slot 2 or 3 before y(n); the
# feedback unit bench drives those holds itself.
[[fault]]
patch = "tests/cases/faults/without_held_slot_sum.patch"
command = "make unit UNIT_BENCHES=feedback"
says = "after slot 2 held"

# Faults of release 3.1, each leaving out one of its mends
[[fault]]
patch = "tests/cases/faults/without_a53_pn511.patch"
fails = "bench"
[[fault]]
patch = "tests/cases/faults/without_search_threshold_reset.patch"
fails = "bench"
[[fault]]
patch = "tests/cases/faults/without_late_invalid_drop.patch"
fails = "bench"
[[fault]]
patch = "tests/cases/faults/without_launch_hold.patch"
fails = "bench"
[[fault]]
patch = "tests/cases/faults/without_image_word_index.patch"
fails = "bench"

# One more station between the decision and the delay-1 product: the
# workload run counts a decision loop of 20 cycles and fails
[[fault]]
patch = "tests/cases/faults/extra_loop_station.patch"
fails = "bench:run/test=workload"
